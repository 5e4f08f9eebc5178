# ==================================================================
# constraints.tcl
# Hand-off constraints of one mode, written by the timer
# ==================================================================

# Run from the repository's root with DESIGN, MODE (func, shift, or
# capture at the top), SDC, DEF, SPEF, OUT and WORK, besides what
# setup.tcl reads. Writes OUT/DESIGN_MODE.sdc and, in the functional
# mode, the constraints of each corner's timing view,
# OUT/DESIGN_SS_func.sdc and so on.
source flow/handoff/setup.tcl

set mode $::env(MODE)
set out_dir $::env(OUT)
set work_dir $::env(WORK)
if {$mode ni {func shift capture}} { error "constraints.tcl: unknown mode '$mode'" }

# ------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------

if {$design eq "rbf_top"} {
    read_memory_views
    read_tile_views
}
read_def $::env(DEF)
foreach corner $corners { read_spef -corner $corner $::env(SPEF) }

# ------------------------------------------------------------------
# Signed-off constraints, as read after the clock tree
# ------------------------------------------------------------------

# All three corners are loaded, so the port budgets' reference pins are
# the registers nearest the mean arrival at every corner.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
source $::env(SDC)

# ------------------------------------------------------------------
# Written constraints
# ------------------------------------------------------------------

# The timer writes in its own units without saying which, so the file
# states them. Continued lines are joined for the checks below.
set units [dict get {1e-12 ps 1e-09 ns} [format %g [sta::time_ui_sta 1.0]]]
set written $work_dir/${design}_${mode}.written.sdc
write_sdc -no_timestamp -digits 4 $written
set channel [open $written]
set body [string map [list "\\\n" ""] [read $channel]]
close $channel

# With three corners loaded, a derate on a library cell comes once for
# each corner's copy of the library, so repeated lines are dropped.
set body_lines {}
foreach line [split $body \n] {
    if {[regexp {^\s*(#.*)?$} $line] || [info exists seen($line)]} continue
    set seen($line) 1
    lappend body_lines $line
}
if {[lsearch -regexp $body_lines {^\s*source\M}] >= 0} {
    error "constraints.tcl: the written constraints still source a file"
}

proc write_constraints {path heading lines} {
    set channel [open $path w]
    foreach line $heading { puts $channel "# $line" }
    puts $channel "set_units -time $::units -capacitance fF"
    foreach line $lines { puts $channel $line }
    close $channel
    puts "constraints: [llength $lines] commands in $path"
}

write_constraints $out_dir/${design}_${mode}.sdc [list \
    "${design}_${mode}.sdc: written by the timer from [file tail $::env(SDC)], mode $mode," \
    "on the routed netlist with its clock tree. Port delays count from the" \
    "clock arrival at their reference pin." \
] $body_lines

# ------------------------------------------------------------------
# Constraints of each corner's timing view
# ------------------------------------------------------------------

# The timing views are written in the functional mode and hold the
# tree's insertion in their arcs. Their constraints count each port
# delay from the clock at the block's pin instead: an input's delay is
# moved later, and an output's earlier, by the reference pin's arrival
# at that corner (late for -max, early for -min).
proc reference_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    set pattern "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)"
    if {![regexp $pattern $text -> early late]} {
        error "constraints.tcl: no rising arrival of $clock at $pin in the $corner corner: $text"
    }
    return [dict create min $early max $late]
}

set delay_pattern {^(set_(input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
set inner_objects {\m(get_pins|get_cells|get_nets|get_lib_pins|get_lib_cells)\M}

# Only the functional mode has timing views.
set view_corners [expr {$mode eq "func" ? $corners : {}}]
foreach corner $view_corners {
    set suffix [dict get $suffixes $corner]
    set arrivals {}
    set view_lines {}
    foreach line $body_lines {
        if {[regexp {^current_design\M} $line]} continue

        # Memory derate: the memory lies inside the view
        if {[regexp {^set_timing_derate .*\[get_lib_cells } $line]} continue

        if {![regexp $delay_pattern $line -> command direction delay options pin objects]} {
            if {[regexp $inner_objects $line]} {
                error "constraints.tcl: a line that names objects inside the block: $line"
            }
            lappend view_lines $line
            continue
        }
        if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock] || [regexp {\-clock_fall} $options]} {
            error "constraints.tcl: a port delay on no rising clock: $line"
        }
        if {![dict exists $arrivals $pin]} {
            dict set arrivals $pin [reference_arrival $pin $clock $corner]
        }
        set sides [lmap side [regexp -all -inline {\-(?:min|max)\M} $options] { string range $side 1 end }]
        set options [regsub -all {\-(min|max) } $options ""]
        if {![llength $sides]} { set sides {min max} }
        foreach side $sides {
            set shift [dict get $arrivals $pin $side]
            set moved [expr {$direction eq "input" ? $delay + $shift : $delay - $shift}]

            # Neighbour offset of this corner, where the session took SS's
            # for the element bus and FF's for the sample bus
            if {[info exists ::neighbour_offset]} {
                set offset [dict get $::neighbour_offset $suffix]
                if {$direction eq "input" && $side eq "max" && [string match *elem_* $objects]} {
                    set moved [expr {$moved + $offset - $::element_offset}]
                } elseif {$direction eq "output" && $side eq "min" && [string match *smp_* $objects]} {
                    set moved [expr {$moved - ($offset - $::sample_offset)}]
                }
            }
            lappend view_lines [format "%s %.4f %s-%s %s" $command $moved $options $side $objects]
        }
    }
    set heading [list \
        "${design}_${suffix}_func.sdc: constraints of the $suffix timing view, ${design}_${suffix}.lib," \
        "written by the timer from [file tail $::env(SDC)], mode func. Port delays count" \
        "from the clock at the block's clock pin, at this corner alone." \
    ]
    if {[info exists ::neighbour_offset]} {
        lappend heading [format "Neighbours' offset from the reference %.2f" [dict get $::neighbour_offset $suffix]]
    }
    dict for {pin times} $arrivals {
        lappend heading [format "Reference %s at %.2f (early) and %.2f (late)" $pin [dict get $times min] [dict get $times max]]
    }
    write_constraints $out_dir/${design}_${suffix}_func.sdc $heading $view_lines
}
