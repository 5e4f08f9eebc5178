# ==================================================================
# guards.tcl
# Stop the flow on unconstrained or unpowered placements
# ==================================================================

# Sourced at the end of each level's placement stage, with the SDC read
# and the database loaded. Every finding is listed, then the stage
# stops, so CI fails on the placed design.

set guard_faults {}

# ------------------------------------------------------------------
# Timing constraints
# ------------------------------------------------------------------

# check_setup writes its findings as text; any line it writes is a fault.
set guard_file $build_dir/reports/guards_check_setup.txt
sta::redirect_file_begin $guard_file
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
sta::redirect_file_end
set guard_channel [open $guard_file]
set guard_text [string trim [read $guard_channel]]
close $guard_channel
if {$guard_text ne ""} {
    lappend guard_faults "check_setup: [lindex [split $guard_text \n] 0] (see $guard_file)"
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

set guard_block [ord::get_db_block]
set guard_unpowered 0
set guard_example ""
foreach instance [$guard_block getInsts] {
    foreach iterm [$instance getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr guard_unpowered
            if {$guard_example eq ""} {
                set guard_example "[$instance getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$guard_unpowered > 0} {
    lappend guard_faults "$guard_unpowered supply pins on no supply net, such as $guard_example"
}

# ------------------------------------------------------------------
# Macros and blocks
# ------------------------------------------------------------------

set guard_die [$guard_block getDieArea]
foreach instance [$guard_block getInsts] {
    if {![[$instance getMaster] isBlock]} { continue }
    set box [$instance getBBox]
    set placed [expr {[$instance getPlacementStatus] in {FIRM LOCKED COVER PLACED}}]
    set inside [expr {[$box xMin] >= [$guard_die xMin] && [$box yMin] >= [$guard_die yMin] &&
                      [$box xMax] <= [$guard_die xMax] && [$box yMax] <= [$guard_die yMax]}]
    if {!$placed || !$inside} {
        lappend guard_faults "macro [$instance getName] is unplaced or outside the die"
    }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {[llength $guard_faults] > 0} {
    foreach fault $guard_faults { puts "guard: $fault" }
    error "guards: [llength $guard_faults] faults in the placed design"
}
puts "guards: constraints complete, every supply pin connected, macros placed inside the die"
