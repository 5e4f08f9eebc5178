# ==================================================================
# bad_copy.tcl
# Routed top copies with a broken core_clk synchronizer
# ==================================================================

# Run in openroad from the repository's root with SYNC_DEF,
# SYNC_RAM_LEF and SYNC_TILE_LEF, BAD_CASE (buffer or leaf), BAD_DEF
# for the copy and BAD_EXPECT for the text that the check must print.
source flow/common/platform.tcl
lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $::env(SYNC_RAM_LEF)
read_lef $::env(SYNC_TILE_LEF)
read_def $::env(SYNC_DEF)

set block [ord::get_db_block]
set case $::env(BAD_CASE)
if {$case ni {buffer leaf}} { error "bad_copy.tcl: unknown case '$case'" }

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_flop {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL" && [$master findMTerm QN] ne "NULL"}
}

# The clock port behind a net, through single-input cells
proc clock_port {net} {
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set source [driver $net]
        if {$source eq ""} break
        set inputs [lmap iterm [[$source getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# ------------------------------------------------------------------
# A later core_clk stage
# ------------------------------------------------------------------

# The first flop by name of a *_sync instance whose D comes through an
# inverter from the QN of another flop of the same instance
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^.*_sync[./]} [$inst getName]] && [is_flop $inst]} { dict set flops [$inst getName] $inst }
}
set stage ""
foreach name [lsort [dict keys $flops]] {
    set inst [dict get $flops $name]
    regexp {^(.*_sync)[./]} $name -> prefix
    set data_net [[$inst findITerm D] getNet]
    if {$data_net eq "NULL" || [set inverter [driver $data_net]] eq ""} continue
    if {![string match INV* [[[$inverter getInst] getMaster] getName]]} continue
    set input_net [[[$inverter getInst] findITerm A] getNet]
    if {$input_net eq "NULL" || [set source [driver $input_net]] eq ""} continue
    set previous [$source getInst]
    if {![regexp {^(.*_sync)[./]} [$previous getName] -> previous_prefix] || $previous_prefix ne $prefix} continue
    if {[clock_port [[$inst findITerm CLK] getNet]] ne "core_clk"} continue
    set stage $inst
    break
}
if {$stage eq ""} { error "bad_copy.tcl: no later core_clk synchronizer stage found" }
puts "bad_copy.tcl: $case at [$stage getName]"

# ------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------

set expect [open $::env(BAD_EXPECT) w]
if {$case eq "buffer"} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master sync_bad_buffer]
    $buffer setLocation {*}[$stage getLocation]
    $buffer setOrient [$stage getOrient]
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block sync_bad_net]
    set data [$stage findITerm D]
    set old_net [$data getNet]
    $data disconnect
    $data connect $new_net
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm Y] connect $new_net
    puts $expect "on core_clk: buffer sync_bad_buffer (BUFx2_ASAP7_75t_L) between the stages"
} else {
    # The nearest other leaf net of core_clk
    set clock [$stage findITerm CLK]
    set own [$clock getNet]
    lassign [$stage getLocation] x y
    set best ""
    set seen {}
    foreach inst [$block getInsts] {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [set net [$pin getNet]] eq "NULL" || $net eq $own || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set source [driver $net]
        if {$source eq "" || ![string match BUF* [[[$source getInst] getMaster] getName]]} continue
        if {[clock_port $net] ne "core_clk"} continue
        lassign [[$source getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net [$source getInst]] }
    }
    if {$best eq ""} { error "bad_copy.tcl: no other core_clk leaf net found" }
    lassign $best distance net leaf
    $clock disconnect
    $clock connect $net
    puts $expect "and [$net getName] ([$leaf getName])"
}
close $expect

write_def $::env(BAD_DEF)
