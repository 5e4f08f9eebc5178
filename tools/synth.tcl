# ==================================================================
# synth.tcl
# gatesyn script for rbf_tile and rbf_top
# ==================================================================
#
# gatesyn tools/synth.tcl LEVEL OUT_DIR FILE_LIST [TILE_LIB]
# Run from the repository's root.

lassign $argv level out_dir file_list tile_lib
if {$level ni {rbf_tile rbf_top}} { error "synth.tcl: level must be rbf_tile or rbf_top, not '$level'" }
file mkdir $out_dir
source flow/common/platform.tcl

set_thread_count 6

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

read_liberty {*}$slow_libs
if {$level eq "rbf_top" && $tile_lib ne ""} { read_liberty $tile_lib }
read_liberty $macro_lib
set_dont_use $synthesis_dont_use
if {$level eq "rbf_top"} {
    # the reset synchronizers at the top need the flop with a clear
    unset_dont_use DFFASRHQNx1_ASAP7_75t_L
} else {
    unset_dont_use $tile_fractional_cells
    set_dont_use $tile_fractional_barred
}

read_lef $tech_lef
read_lef {*}$cell_lefs
flow_source $rc_file

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

# The list ends with the macro's simulation model, which the Liberty
# view replaces here.
set list_file [open $file_list]
set sources {}
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list_file
if {![string match "*fakeregfile_128x64*" [lindex $sources end]]} {
    error "synth.tcl: the last line of $file_list is not the macro's model"
}
set sources [lrange $sources 0 end-1]

if {$level eq "rbf_top" && $tile_lib eq ""} {
    read_rtl -top $level -blackbox rbf_tile {*}$sources
} else {
    read_rtl -top $level {*}$sources
}

# ------------------------------------------------------------------
# Register and cell rules
# ------------------------------------------------------------------

# Registers keep their names and polarity, so that the register
# checks of sign-off and the equivalence checker pair them one by one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $level
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# The tile keeps the best of three builds by the estimate (about 20 s);
# the top stays at the default effort.
set effort [expr {$level eq "rbf_tile" ? "max" : "medium"}]
synthesize -stages $out_dir/stages -effort $effort

write_netlist $out_dir/$level.v
report_results                > $out_dir/results.txt
report_cell_usage             > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 5   > $out_dir/paths.txt
report_self_check             > $out_dir/self_check.txt
