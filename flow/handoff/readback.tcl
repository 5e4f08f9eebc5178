# ==================================================================
# readback.tcl
# Hand-off views read back by the timer
# ==================================================================

# Run from the repository's root with DESIGN, VIEW, SDC, FIGURES and WORK.
#   VIEW=netlist: NETLIST, SPEF and MODE, at every corner
#   VIEW=timing:  LEF and LIB of one corner, CORNERS=slow (or fast,
#                 typical), in the functional mode
# Any warning or error while a hand-off file is read, a pin that the
# views disagree on, or a loaded net without parasitics ends the run
# with exit 1. Port slacks go to the FIGURES table, one row a corner,
# with the slacks of all ends for a netlist.
source flow/handoff/setup.tcl

set view $::env(VIEW)
set figures $::env(FIGURES)
set mode [expr {$view eq "timing" ? "func" : $::env(MODE)}]

proc fail {message} {
    puts "readback: FAIL $message"
    exit 1
}

# Runs a step on a hand-off file; anything that the tools warn about
# while it runs fails the readback, unless the proc excuse (called with
# the message) returns a reason.
proc clean {what script {excuse ""}} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $script} message]
    set text [utl::teeStringEnd]
    set faults {}
    set reasons {}
    foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR|CRITICAL)[^\]]*\].*$} $text] {
        set reason [expr {$excuse eq "" ? "" : [$excuse $line]}]
        if {$reason eq ""} { lappend faults $line } else { dict incr reasons $reason }
    }
    dict for {reason count} $reasons { puts "readback: $what: $count times $reason" }
    if {$failed && ![llength $faults]} { lappend faults $message }
    if {[llength $faults] > 3} { set faults [concat [lrange $faults 0 2] [list "and [expr {[llength $faults] - 3}] more"]] }
    if {[llength $faults]} { fail "$what: [join $faults {; }]" }
    puts "readback: $what"
}

# The memory's Liberty, the kit's, declares no supply pins, so the
# netlist with supply pins meets VDD and VSS of every memory unmatched.
proc memory_supply {line} {
    if {![regexp {STA-0201\] .* instance \\?(\S+)\s+port (VDD|VSS) not found} $line -> name pin]} { return "" }
    set cell [get_cells -quiet $name]
    if {$cell eq "" || [get_property $cell ref_name] ne "fakeregfile_128x64"} { return "" }
    return "a memory supply pin without a Liberty pin"
}

# Worst slack of the paths that the options select, at one corner
proc worst {corner args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -scenes $corner -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { return "-" }
    return [format %.2f $worst]
}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

switch -- $view {
    netlist {
        set source $::env(NETLIST)
        if {$design eq "rbf_top"} {
            read_memory_views
            clean "tile views" { read_tile_views }
        }
        clean "netlist [file tail $source]" { read_verilog $::env(NETLIST) }
        clean "link $design" { link_design $::env(DESIGN) } memory_supply
        foreach corner $corners {
            clean "parasitics at $corner" [list read_spef -corner $corner $::env(SPEF)]
        }

        # Nets left out of the parasitics, unless nothing loads them
        with_output_to_variable text { report_parasitic_annotation -report_unannotated }
        if {![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
            fail "no annotation report: $text"
        }
        if {$partial} { fail "$partial nets partly without parasitics" }
        set missing {}
        foreach line [split $text \n] {
            set name [string trim $line]
            if {$name eq "" || [string match Found* $name]} continue
            set pin [get_pins -quiet $name]
            if {$pin ne ""} {
                set net [get_nets -quiet -of_objects $pin]
            } elseif {[get_ports -quiet $name] ne ""} {
                set net [get_nets -quiet $name]
            } else {
                fail "unannotated driver '$name' not found"
            }
            if {$net eq "" || $net eq "NULL"} continue
            set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                           [get_ports -quiet -of_objects $net -filter "direction == output"]]
            if {[llength $loads]} { lappend missing $name }
        }
        if {[llength $missing]} { fail "[llength $missing] loaded nets without parasitics: [lrange $missing 0 9]" }
        set instances [llength [get_cells *]]
        puts "readback: $instances instances, every loaded net annotated"
    }
    timing {
        if {[llength $corners] != 1} { fail "a timing view is read at one corner, not '$corners'" }
        set corner [lindex $corners 0]
        set source $::env(LIB)

        # Physical abstract
        clean "abstract [file tail $::env(LEF)]" { read_lef $::env(LEF) }
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL" || [$master getType] ne "BLOCK"} { fail "[file tail $::env(LEF)] has no block $design" }
        set lef_pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
        }

        # Timing view and its operating point
        clean "timing view [file tail $source]" [list read_liberty -corner $corner $source]
        set channel [open $source]
        set header [read $channel 4000]
        close $channel
        set point [dict get {slow {0.63 100.0} fast {0.77 0.0} typical {0.70 25.0}} $corner]
        if {![regexp {nom_voltage : ([0-9.]+);} $header -> voltage] || ![regexp {nom_temperature : ([-0-9.]+);} $header -> temperature]
            || $voltage != [lindex $point 0] || $temperature != [lindex $point 1]} {
            fail "[file tail $source] is not at [lindex $point 0] V and [lindex $point 1] C"
        }
        set cells [get_lib_cells -quiet */$design]
        if {[llength $cells] != 1} { fail "[file tail $source] holds [llength $cells] cells named $design" }
        set lib_pins {}
        foreach port [get_lib_pins -of_objects $cells] {
            if {[$port is_bus] || [$port is_pwr_gnd]} continue
            lappend lib_pins [get_name $port]
        }
        set only_lef {}
        foreach pin [dict keys $lef_pins] { if {$pin ni $lib_pins} { lappend only_lef $pin } }
        set only_lib {}
        foreach pin $lib_pins { if {![dict exists $lef_pins $pin]} { lappend only_lib $pin } }
        if {[llength $only_lef] || [llength $only_lib]} {
            fail "pins of the abstract alone: [lrange $only_lef 0 9]; of the timing view alone: [lrange $only_lib 0 9]"
        }
        puts "readback: [llength $lib_pins] signal pins, the same in the abstract and the timing view"

        # One instance of the block, its pins brought out as ports
        set directions {}
        set buses {}
        dict for {pin direction} $lef_pins {
            if {![regexp {^(.+)\[([0-9]+)\]$} $pin -> base bit]} { set base $pin; set bit "" }
            dict set directions $base $direction
            dict lappend buses $base $bit
        }
        set declarations {}
        set connections {}
        dict for {base bits} $buses {
            set range ""
            if {[lindex $bits 0] ne ""} {
                set bits [lsort -integer $bits]
                if {[lindex $bits end] - [lindex $bits 0] + 1 != [llength $bits]} { fail "bus $base has gaps" }
                set range "\[[lindex $bits end]:[lindex $bits 0]\] "
            }
            lappend declarations "  [dict get $directions $base] $range$base;"
            lappend connections ".$base\($base\)"
        }
        set context $::env(WORK)/${design}_context.v
        set channel [open $context w]
        puts $channel "module ${design}_context ([join [dict keys $buses] {, }]);"
        puts $channel [join $declarations \n]
        puts $channel "  $design u_block ([join $connections {, }]);"
        puts $channel "endmodule"
        close $channel
        clean "context of one $design" [list read_verilog $context]
        clean "link ${design}_context" [list link_design ${design}_context]
        set instances 1
    }
    default { fail "unknown view '$view'" }
}

# ------------------------------------------------------------------
# Constraints and port timing
# ------------------------------------------------------------------

clean "constraints [file tail $::env(SDC)]" { read_sdc $::env(SDC) }

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set channel [open $figures a]
foreach corner $corners {
    set row [list $design [file tail $source] $mode [dict get $suffixes $corner] $instances \
        [worst $corner -from $inputs -path_delay max] [worst $corner -from $inputs -path_delay min] \
        [worst $corner -to $outputs -path_delay max] [worst $corner -to $outputs -path_delay min]]

    # A timing view holds port paths alone
    if {$view eq "netlist"} {
        lappend row [worst $corner -path_delay max] [worst $corner -path_delay min]
    } else {
        lappend row - -
    }
    puts $channel [join $row \t]
    puts "readback: [join $row { }]"
}
close $channel
