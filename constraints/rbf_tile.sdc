# ==================================================================
# rbf_tile.sdc
# Patch tile constraints, modes func and shift
# ==================================================================

set_units -time ps -capacitance fF

# ------------------------------------------------------------------
# Mode and options
# ------------------------------------------------------------------

# SIGNOFF_MODE picks the mode (func by default). SDC_NO_DRIVERS = 1
# leaves out the driving cells, for the timing views of the tile.
# SDC_NO_DUTY = 1 leaves out the duty-cycle term, for comparison only.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
set drivers 1
if {[info exists ::env(SDC_NO_DRIVERS)]} { set drivers [expr {!$::env(SDC_NO_DRIVERS)}] }
if {[info exists ::SDC_NO_DRIVERS]} { set drivers [expr {!$::SDC_NO_DRIVERS}] }
set duty 1
if {[info exists ::env(SDC_NO_DUTY)]} { set duty [expr {!$::env(SDC_NO_DUTY)}] }

switch -- $mode {
    func    { set core_period 833.3 }
    shift   { set core_period 5000.0 }
    default { error "rbf_tile.sdc: unknown mode '$mode'" }
}

# ------------------------------------------------------------------
# core_clk
# ------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# The chip delivers core_clk 48 to 52% high at the pin, so either half
# of the cycle may be 2% of the period short. The tile has no path
# between opposite edges, and the read outputs below take the term in
# their budget.
set duty_ps [expr {0.02 * $core_period}]
if {$mode eq "func" && $duty} {
    foreach {from to} {-rise_from -fall_to -fall_from -rise_to} {
        set_clock_uncertainty $from [get_clocks core_clk] $to [get_clocks core_clk] -setup [expr {25 + $duty_ps}]
        set_clock_uncertainty $from [get_clocks core_clk] $to [get_clocks core_clk] -hold  [expr {8 + $duty_ps}]
    }
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

# ------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------

if {$mode eq "shift"} {
    # shift: every flop loads its scan input, clock gates held open
    set_case_analysis 1 [get_ports scan_en]
}

# func: scan_en stays free, so the shift paths get their setup and hold
# checks, and their repair, together with the capture paths. The tile
# has no falling-edge flop.

# ------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------

set spine_inputs  [get_ports {seq_* cfg_* rd_data_*}]
set spine_outputs [get_ports {out_*}]
set read_outputs  [get_ports {rd_en rd_addr_*}]
set test_inputs   [get_ports {scan_en scan_in*}]
set test_outputs  [get_ports {scan_out*}]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

# Spine flops drive the data pins, a leaf of the row's clock tree the
# clock pin. Loads are a spine register input and its wire.
if {$drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $spine_inputs
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $test_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
}
set_load 3.0 [all_outputs]
set_load 1.0 [all_inputs]

# ------------------------------------------------------------------
# Derates and design rules
# ------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_max_transition 250 [current_design]
set_max_fanout      32 [current_design]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Every tile port meets a spine register across the channel, with no
# logic on either side. The spine side needs about 200 ps at SS (its
# clock-to-output or setup, and up to 60 um of M4/M5 with one repeater),
# the tile side about 80 ps (port buffer and wire to the port register).
# The cycle less 25 ps uncertainty and 20 ps port skew leaves
# 833.3 - 45 - 280 = 508.3 ps over both, shared evenly, so the spine
# side gets 200 + 254 = 454 ps in both directions. -min is 0, since the
# spine register may be clocked with the tile's own registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set spine_ps 200.0
set tile_ps  80.0
set skew_ps  20.0
set boundary [expr {$spine_ps + 0.5 * ($core_period - 25.0 - $skew_ps - $spine_ps - $tile_ps)}]

set_input_delay  {*}$outside -max $boundary $spine_inputs
set_input_delay  {*}$outside -min 0         $spine_inputs
set_output_delay {*}$outside -max $boundary $spine_outputs
set_output_delay {*}$outside -min 0         $spine_outputs

# The read enable and addresses are taken by the spine's SRAM launch
# flops on the falling edge, half a cycle after the tile's output
# register. The spine side keeps its 200 ps and the duty-cycle term
# comes off the tile's share, which leaves the tile
# 833.3 - 25 - (416.7 + 200 + 16.7) = 175 ps after its mean clock
# arrival. The budget counts from the rising edge, as the other ports'.
set read_boundary [expr {0.5 * $core_period + $spine_ps + ($mode eq "func" && $duty ? $duty_ps : 0.0)}]
set_output_delay {*}$outside -max $read_boundary $read_outputs
set_output_delay {*}$outside -min 0              $read_outputs

# Test pins come from the top's pins over its scan_en tree, which the
# same figure covers.
set_input_delay  {*}$outside -max $boundary $test_inputs
set_input_delay  {*}$outside -min 0         $test_inputs
set_output_delay {*}$outside -max $boundary $test_outputs
set_output_delay {*}$outside -min 0         $test_outputs
