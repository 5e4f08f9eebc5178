# ==================================================================
# rbf_top.sdc
# Beamformer top constraints, modes func, shift and capture
# ==================================================================

set_units -time ps -capacitance fF

# ------------------------------------------------------------------
# Mode and options
# ------------------------------------------------------------------

# SIGNOFF_MODE picks the mode (func by default). SDC_NO_DRIVERS = 1
# leaves out the driving cells. SDC_NO_DUTY = 1 leaves out the
# duty-cycle term, for comparison only.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
set drivers 1
if {[info exists ::env(SDC_NO_DRIVERS)]} { set drivers [expr {!$::env(SDC_NO_DRIVERS)}] }
if {[info exists ::SDC_NO_DRIVERS]} { set drivers [expr {!$::SDC_NO_DRIVERS}] }
set duty 1
if {[info exists ::env(SDC_NO_DUTY)]} { set duty [expr {!$::env(SDC_NO_DUTY)}] }

switch -- $mode {
    func    { set core_period 833.3  ; set command_period 4000.0 }
    shift   -
    capture { set core_period 5000.0 ; set command_period 5000.0 }
    default { error "rbf_top.sdc: unknown mode '$mode'" }
}

# ------------------------------------------------------------------
# core_clk
# ------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# The chip delivers core_clk 48 to 52% high at the pin, so either half
# of the cycle may be 2% of the period short. Paths between opposite
# edges (the SRAM launch flops' inputs and outputs) carry that on top
# of the uncertainty. Shift leaves the term out, since its paths
# between opposite edges keep over 2 ns of the 5.0 ns cycle. Capture
# keeps it, because scan_en reaches the falling-edge flops with half
# the cycle less its budget.
set duty_ps [expr {0.02 * $core_period}]
if {$mode in {func capture} && $duty} {
    foreach {from to} {-rise_from -fall_to -fall_from -rise_to} {
        set_clock_uncertainty $from [get_clocks core_clk] $to [get_clocks core_clk] -setup [expr {25 + $duty_ps}]
        set_clock_uncertainty $from [get_clocks core_clk] $to [get_clocks core_clk] -hold  [expr {8 + $duty_ps}]
    }
}

# ------------------------------------------------------------------
# cmd_clk
# ------------------------------------------------------------------

create_clock -name cmd_clk -period $command_period [get_ports cmd_clk]
set_clock_uncertainty -setup 100 [get_clocks cmd_clk]
set_clock_uncertainty -hold  100 [get_clocks cmd_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk cmd_clk}]
}

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

# The two clocks are asynchronous. Every path between them ends in a
# synchronizer or leaves the packet FIFO behind a Gray pointer, so it is
# bounded to one core_clk period without clock latency, and has no hold
# check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cmd_clk] -to [get_clocks core_clk]
# Same bound from core_clk into cmd_clk.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks cmd_clk]
# No hold check from cmd_clk into core_clk.
set_false_path -hold -from [get_clocks cmd_clk] -to [get_clocks core_clk]
# No hold check from core_clk into cmd_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cmd_clk]

# ------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------

switch -- $mode {
    shift {
        # shift: every flop loads its scan input, clock gates held open
        set_case_analysis 1 [get_ports scan_en]
        # shift: reset synchronizers bypassed
        set_case_analysis 1 [get_ports test_mode]
    }
    capture {
        # capture: reset synchronizers bypassed, scan_en free, so that its
        # paths to the SE pins, the clock gates' test enables and the
        # tiles' scan_en pins are timed where it changes
        set_case_analysis 1 [get_ports test_mode]
    }
    func {
        # func: reset synchronizers in use
        set_case_analysis 0 [get_ports test_mode]
        # func: scan_en is tied low by the chip in functional operation. Left
        # free, its 278 ps budget would reach the falling-edge SRAM launch
        # flops with half a cycle; the capture mode times it at 5.0 ns.
        set_case_analysis 0 [get_ports scan_en]
    }
}

# ------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------

set element_inputs [get_ports {elem_*}]
set command_inputs [get_ports {cmd_valid cmd_data*}]
set sample_outputs [get_ports {smp_*}]
set reset_inputs   [get_ports {core_rst_n cmd_rst_n}]
set test_inputs    [get_ports {scan_en test_mode}]

# Scan chain 19 runs on cmd_clk, chains 0 to 18 on core_clk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set command_scan_in  [get_ports {scan_in[19]}]
set command_scan_out [get_ports {scan_out[19]}]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

if {$drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y \
        [concat $element_inputs $command_inputs $reset_inputs $test_inputs $core_scan_in $command_scan_in]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk cmd_clk}]
}
set_load 5.0 [all_outputs]
set_load 1.0 [all_inputs]

# ------------------------------------------------------------------
# Derates and design rules
# ------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The delay memory has a typical view only, so it gets twice the
# derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

set_max_transition 250 [current_design]
set_max_fanout      32 [current_design]

# ------------------------------------------------------------------
# Reference registers
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside    [at_mean_arrival core_clk]
set command_outside [at_mean_arrival cmd_clk]

# ------------------------------------------------------------------
# Neighbour clock
# ------------------------------------------------------------------

# The front-end and link blocks launch and capture at their own
# insertion from their clock pins, which the chip's tree reaches with
# this block's core_clk pin. The budgets count from the reference
# register, so the element bus setup and the sample bus hold move by
# the neighbours' insertion less the reference's arrival from the pin.
# The offset is measured on the built tree, not given as a virtual
# clock at the neighbours' insertion: the reference's arrival holds the
# clock driver's delay and its early and late spread, which a source
# latency never gets (that form read the element bus 61 ps easier at SS
# and the sample bus hold 12 ps harder at FF), and a session with three
# corners loaded can give a latency only one value.
set neighbour_insertion {SS 595.0 FF 373.3 TT 449.4}

namespace eval ::neighbour_clock {
    # Scene names; some timers list the scenes as objects.
    proc scenes {} {
        lmap scene [sta::scenes] { expr {[regexp {^_[0-9a-f]+_p_} $scene] ? [$scene name] : $scene} }
    }

    # SS, FF or TT by the scene's name, or in a session of one corner by
    # SIGNOFF_CORNER or the names of its libraries
    proc corner {scene} {
        set names [list $scene]
        if {[llength [scenes]] == 1} {
            if {[info exists ::env(SIGNOFF_CORNER)]} { lappend names $::env(SIGNOFF_CORNER) }
            lappend names {*}[lmap library [get_libs *] { get_name $library }]
        }
        foreach name $names {
            foreach {corner pattern} {SS {^(slow|ss)$|_SS(_|$)} FF {^(fast|ff)$|_FF(_|$)} TT {^(typical|tt)$|_TT(_|$)}} {
                if {[regexp -nocase $pattern $name]} { return $corner }
            }
        }
        error "rbf_top.sdc: scene '$scene' is not one of the SS, FF and TT corners"
    }

    # Rising core_clk arrival, midway between early and late as sign-off
    # takes it for the reference
    proc arrival {scene pin} {
        with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
        if {![regexp {\(core_clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
            error "rbf_top.sdc: no rising core_clk arrival at [get_full_name $pin] in scene $scene"
        }
        return [expr {($early + $late) / 2.0}]
    }

    # {corner offset} for each scene. The driver's delay is in the
    # arrivals at the core_clk net's loads, so the reference's arrival
    # counts from the earliest of them.
    proc offsets {reference insertion} {
        set loads [get_pins -of_objects [get_nets core_clk] -filter "direction == input"]
        if {![llength $loads]} { error "rbf_top.sdc: the core_clk net drives no pin" }
        set found {}
        foreach scene [scenes] {
            set corner [corner $scene]
            set pin_arrival [tcl::mathfunc::min {*}[lmap load $loads { arrival $scene $load }]]
            set from_pin [expr {[arrival $scene $reference] - $pin_arrival}]
            dict set found $corner [expr {[dict get $insertion $corner] - $from_pin}]
        }
        return $found
    }
}

# Before the tree the clocks are ideal and only setup is repaired. Both
# buses then take 69 ps, the offset at SS on the routed tree of run 09.
set element_offset 69.0
set sample_offset  69.0

if {[dict exists $core_outside -reference_pin]} {
    set neighbour_offset [::neighbour_clock::offsets [dict get $core_outside -reference_pin] $neighbour_insertion]

    # With several corners loaded one delay serves them all, so the
    # element bus takes the SS offset, where setup is judged, and the
    # sample bus the FF offset, where hold is judged.
    if {[dict size $neighbour_offset] == 1} {
        set element_offset [lindex [dict values $neighbour_offset] 0]
        set sample_offset  $element_offset
    } elseif {[dict exists $neighbour_offset SS] && [dict exists $neighbour_offset FF]} {
        set element_offset [dict get $neighbour_offset SS]
        set sample_offset  [dict get $neighbour_offset FF]
    } else {
        error "rbf_top.sdc: several corners loaded without both SS and FF"
    }
}

# ------------------------------------------------------------------
# Port delays
# ------------------------------------------------------------------

# The element bus -min of 0 and the sample bus -max of 445 ps stay put.
# Both are harsher than the chip's window, and the specification's port
# limits ask for them.

# Element bus: the front end's 355 ps.
set_input_delay  {*}$core_outside -max [expr {355 + $element_offset}] $element_inputs
set_input_delay  {*}$core_outside -min 0 $element_inputs

# Sample bus: the link block across the die takes 445 ps.
set_output_delay {*}$core_outside -max 445 $sample_outputs
set_output_delay {*}$core_outside -min [expr {-$sample_offset}] $sample_outputs

# Command stream: 1.8 ns of the cable-link controller's cycle.
set_input_delay  {*}$command_outside -max 1800 $command_inputs
set_input_delay  {*}$command_outside -min 0    $command_inputs

# Test pins get a third of the cycle outside, enough for the tester's
# pad and wire. scan_en and test_mode are timed on core_clk, and the
# crossing bound above covers their paths into cmd_clk.
set test_budget [expr {$core_period / 3.0}]
set command_test_budget [expr {$command_period / 3.0}]
set_input_delay  {*}$core_outside -max $test_budget $test_inputs
set_input_delay  {*}$core_outside -min 0            $test_inputs
if {$mode eq "capture"} {
    # capture: scan_en also reaches the command receiver's and the packet
    # FIFO's SE pins and the FIFO's four clock gates, so it takes the same
    # budget on cmd_clk, which gives those pins setup and hold checks of
    # their own in place of the crossing bound alone.
    set_input_delay {*}$command_outside -add_delay -max $command_test_budget [get_ports scan_en]
    set_input_delay {*}$command_outside -add_delay -min 0                    [get_ports scan_en]
}
set_input_delay  {*}$core_outside -max $test_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0            $core_scan_in
if {$mode eq "func"} {
    # func: with scan_en tied low no scan input is sampled, and the shift
    # mode times them. The falling-edge flops that head the chains would
    # otherwise give the test budget half a cycle. Hold stays checked.
    set_false_path -setup -from $core_scan_in
}
set_output_delay {*}$core_outside -max $test_budget $core_scan_out
set_output_delay {*}$core_outside -min 0            $core_scan_out
set_input_delay  {*}$command_outside -max $command_test_budget $command_scan_in
set_input_delay  {*}$command_outside -min 0                    $command_scan_in
set_output_delay {*}$command_outside -max $command_test_budget $command_scan_out
set_output_delay {*}$command_outside -min 0                    $command_scan_out

# Resets are asserted asynchronously and released through the reset
# synchronizers. Each pin is bounded to one core_clk period without
# clock latency, and has no hold check.
set_input_delay {*}$core_outside    0 [get_ports core_rst_n]
set_input_delay {*}$command_outside 0 [get_ports cmd_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# Same bound on cmd_rst_n.
set_max_delay -ignore_clock_latency $core_period -from [get_ports cmd_rst_n]
# No hold check on core_rst_n.
set_false_path -hold -from [get_ports core_rst_n]
# No hold check on cmd_rst_n.
set_false_path -hold -from [get_ports cmd_rst_n]
