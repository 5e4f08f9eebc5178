# ==================================================================
# dead_cells.tcl
# Buffers, inverters and ties without a load removed
# ==================================================================

# Every buffer, inverter and tie cell whose outputs reach nothing goes,
# until none is left, and so do the signal nets left empty. Spare cells
# are kept from optimization, and stay.
set block [ord::get_db_block]
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst isDoNotTouch]} continue
        if {[$master isSequential] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
        if {![regexp {^(BUF|INV|TIE|HB)} [$master getName]]} continue
        set outputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isOutputSignal] ? $iterm : [continue]}
        }]
        set used 0
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set used 1 }
        }
        if {$used} continue
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
        odb::dbInst_destroy $inst
        incr removed
        set changed 1
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "dead_cells: $removed cells without a load removed"
