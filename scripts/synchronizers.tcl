# ==================================================================
# synchronizers.tcl
# Synchronizer chains of the routed top, traced and timed
# ==================================================================

# Run in openroad from the repository's root, one corner a session:
#   SYNC_CORNER=slow|fast openroad -exit scripts/synchronizers.tcl
# with SYNC_DEF, SYNC_SPEF, SYNC_RAM_LEF, SYNC_TILE_LEF, SYNC_TILE_LIB
# and SYNC_TABLE. The table lists what was found and timed, and
# scripts/sync_mtbf.py gives the verdict. A table without its last
# line fails there.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
    return $::env($name)
}

proc stop {message} {
    if {[info exists ::table]} {
        puts $::table "error $message"
        close $::table
    }
    puts "synchronizers: FAIL: $message"
    exit 1
}

proc record {args} { puts $::table [join $args " "] }

if {![info exists ::env(SYNC_TABLE)] || $::env(SYNC_TABLE) eq ""} { stop "SYNC_TABLE is not set" }
file mkdir [file dirname $::env(SYNC_TABLE)]
set table [open $::env(SYNC_TABLE) w]

set corner [setting SYNC_CORNER]
if {$corner ni {slow fast}} { stop "SYNC_CORNER must be slow or fast, not $corner" }
record corner $corner

set inputs {}
foreach {key name} {def SYNC_DEF spef SYNC_SPEF ram_lef SYNC_RAM_LEF tile_lef SYNC_TILE_LEF tile_lib SYNC_TILE_LIB} {
    set path [setting $name]
    if {![file isfile $path]} { stop "missing input $path ($name)" }
    dict set inputs $key $path
    record input $key $path
}

# ------------------------------------------------------------------
# Views, layout and constraints
# ------------------------------------------------------------------

set use_sram_flavour 1
source flow/common/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef [dict get $inputs ram_lef]
read_lef [dict get $inputs tile_lef]
foreach library [dict get [dict create slow $slow_libs fast $fast_libs] $corner] { read_liberty $library }
read_liberty $macro_lib
read_liberty [dict get $inputs tile_lib]
read_def [dict get $inputs def]

set block [ord::get_db_block]
if {$block eq "NULL"} { stop "no design in [dict get $inputs def]" }
set micron [$block getDbUnitsPerMicron]

# The constraints set loads on the ports, so the wires are read again
# after them, as the flow's own timing does.
read_spef [dict get $inputs spef]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source constraints/rbf_top.sdc
read_spef [dict get $inputs spef]

foreach clock [get_clocks *] {
    record clock [get_full_name $clock] [format %.1f [get_property $clock period]]
}

# ------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------

proc pin_of {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} { return $pin }
    }
    return ""
}

proc output_pins {cell} {
    lmap pin [get_pins -of_objects $cell] { expr {[get_property $pin direction] eq "output" ? $pin : [continue]} }
}

proc input_pins {cell} {
    lmap pin [get_pins -of_objects $cell] { expr {[get_property $pin direction] eq "input" ? $pin : [continue]} }
}

# Loads of a net, scan inputs left out. A cell that feeds scan inputs
# alone, such as a hold delay cell on the shift path that shares the
# stage's output, belongs to the scan path too.
proc net_loads {net {depth 0}} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "SI"} continue
        if {$depth < 8 && [scan_only $pin $depth]} continue
        lappend loads $pin
    }
    return $loads
}

proc scan_only {pin depth} {
    set cell [get_cells -of_objects $pin]
    set outputs [output_pins $cell]
    if {[is_register $cell] || [llength $outputs] != 1} { return 0 }
    set net [get_nets -quiet -of_objects [lindex $outputs 0]]
    if {$net eq "" || [llength [output_ports $net]]} { return 0 }
    set scan_inputs [lmap load [get_pins -quiet -of_objects $net] {
        expr {[get_property $load direction] eq "input" && [get_property $load lib_pin_name] eq "SI" ? $load : [continue]}
    }]
    expr {[llength $scan_inputs] && ![llength [net_loads $net [expr {$depth + 1}]]]}
}

proc output_ports {net} {
    lmap port [get_ports -quiet -of_objects $net] { expr {[get_property $port direction] eq "output" ? $port : [continue]} }
}

proc net_driver {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} { return $pin }
    }
    return ""
}

proc is_register {cell} { dict exists $::registers [get_full_name $cell] }

# From an output pin of a stage to the D pin of another flop of the
# same synchronizer, through cells that have one load and one output.
# Returns {next_flop cells nets}, or an empty list.
proc next_stage {output flops} {
    set cells {}
    set nets {}
    set pin $output
    for {set step 0} {$step < 32} {incr step} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        lappend nets $net
        set loads [net_loads $net]
        foreach load $loads {
            if {[get_property $load lib_pin_name] ne "D"} continue
            set cell [get_cells -of_objects $load]
            if {[dict exists $flops [get_full_name $cell]]} { return [list $cell $cells $nets] }
        }
        if {[llength $loads] != 1 || [llength [output_ports $net]]} break
        set cell [get_cells -of_objects [lindex $loads 0]]
        set outputs [output_pins $cell]
        if {[is_register $cell] || [llength $outputs] != 1} break
        lappend cells $cell
        set pin [lindex $outputs 0]
    }
    return {}
}

# The clock port behind a clock pin, through single-input cells and
# the clock input of a gate
proc clock_port {clock_pin} {
    set pin $clock_pin
    for {set step 0} {$step < 64} {incr step} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "input"} { return [get_full_name $port] }
        }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inputs [input_pins [get_cells -of_objects $driver]]
        if {[llength $inputs] != 1} {
            set inputs [lmap input $inputs { expr {[get_property $input lib_pin_name] eq "CLK" ? $input : [continue]} }]
        }
        if {[llength $inputs] != 1} break
        set pin [lindex $inputs 0]
    }
    return ""
}

proc centre {cell} {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# ------------------------------------------------------------------
# Synchronizer flops
# ------------------------------------------------------------------

# Every flop of an instance whose name ends in _sync, by that prefix
set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] $cell }
set groups {}
dict for {name cell} $registers {
    if {[regexp {^(.*_sync)[./]} $name -> prefix]} { dict set groups $prefix $name $cell }
}
if {![dict size $groups]} { stop "no synchronizer flop found (no register under an instance named *_sync)" }

# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

set chains {}
set lone {}
dict for {prefix flops} $groups {
    set next {}
    set fed {}
    dict for {name cell} $flops {
        foreach output [output_pins $cell] {
            set found [next_stage $output $flops]
            if {![llength $found]} continue
            set target [get_full_name [lindex $found 0]]
            if {[dict exists $fed $target]} { stop "$target is fed by two stages of $prefix" }
            dict set next $name $found
            dict set fed $target $name
            break
        }
    }

    # Heads are the flops that no other stage feeds.
    set prefix_chains {}
    dict for {name cell} $flops {
        if {[dict exists $fed $name]} continue
        set stages [list $cell]
        set links {}
        set seen [list $name]
        while {[dict exists $next $name]} {
            lassign [dict get $next $name] cell cells nets
            set name [get_full_name $cell]
            if {$name in $seen} { stop "the stages of $prefix form a loop at $name" }
            lappend seen $name
            lappend stages $cell
            lappend links [list $cells $nets]
        }
        lappend prefix_chains [list $stages $links]
    }
    # A flop that neither feeds nor is fed by another stage is listed
    # alone and takes no bit.
    set chained [lmap chain $prefix_chains { expr {[llength [lindex $chain 0]] > 1 ? $chain : [continue]} }]
    foreach chain $prefix_chains {
        if {[llength [lindex $chain 0]] == 1} { lappend lone $prefix [get_full_name [lindex $chain 0 0]] }
    }
    set listed [llength [concat {*}[lmap chain $prefix_chains { lindex $chain 0 }]]]
    if {$listed != [dict size $flops]} { stop "[expr {[dict size $flops] - $listed}] flops of $prefix lie on a loop" }

    # A synchronizer of one chain is bit 0; several are numbered by the
    # index in their first stage's name.
    foreach chain $chained {
        set head [get_full_name [lindex $chain 0 0]]
        if {[llength $chained] == 1} {
            set bit 0
        } elseif {![regexp {\[([0-9]+)\][^\[]*$} $head -> bit]} {
            stop "no bit index in the first stage $head of $prefix"
        }
        if {[dict exists $chains $prefix $bit]} { stop "two chains of $prefix take bit $bit" }
        dict set chains $prefix $bit $chain
    }
}

# ------------------------------------------------------------------
# Parasitics of the chains' nets
# ------------------------------------------------------------------

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} { stop "the parasitic annotation report was not understood" }
set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} { dict set unannotated $name 1 }
}

proc check_annotated {net} {
    set driver [net_driver $net]
    if {$driver ne "" && [dict exists $::unannotated [get_full_name $driver]]} {
        record unannotated [get_full_name $net]
    }
}

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

# Setup at the slow corner is the resolution time of each stage pair;
# the fast corner gives hold.
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set count 0
dict for {prefix bits} $chains {
    dict for {bit chain} $bits {
        lassign $chain stages links
        set clock_pin [pin_of [lindex $stages 0] CLK]
        set port [expr {$clock_pin eq "" ? "" : [clock_port $clock_pin]}]
        if {$port eq ""} { set port none }
        record chain $prefix $bit $port [llength $stages]

        set index 0
        foreach stage $stages {
            set clock_pin [pin_of $stage CLK]
            set net [expr {$clock_pin eq "" ? "" : [get_nets -quiet -of_objects $clock_pin]}]
            set driver [expr {$net eq "" ? "" : [net_driver $net]}]
            if {$driver eq ""} {
                record stage $prefix $bit $index [get_full_name $stage] [get_property $stage ref_name] \
                    {*}[lmap value [centre $stage] { format %.3f $value }] none none none
            } else {
                set leaf [get_cells -of_objects $driver]
                record stage $prefix $bit $index [get_full_name $stage] [get_property $stage ref_name] \
                    {*}[lmap value [centre $stage] { format %.3f $value }] \
                    [get_full_name $net] [get_full_name $leaf] [get_property $leaf ref_name]
                check_annotated $net
            }
            incr index
        }

        set index 0
        foreach link $links from [lrange $stages 0 end-1] to [lrange $stages 1 end] {
            lassign $link cells nets
            foreach cell $cells {
                record between $prefix $bit $index [get_full_name $cell] [get_property $cell ref_name]
            }
            foreach net $nets { check_annotated $net }
            lassign [centre $from] x0 y0
            lassign [centre $to] x1 y1
            set distance [expr {hypot($x1 - $x0, $y1 - $y0)}]

            set clock_pin [pin_of $from CLK]
            set data_pin [pin_of $to D]
            set paths {}
            if {$clock_pin ne "" && $data_pin ne ""} {
                set paths [find_timing_paths -path_delay $delay -from $clock_pin -to $data_pin \
                               -group_path_count 1 -endpoint_path_count 1]
            }
            if {![llength $paths]} {
                record pair $prefix $bit $index [format %.3f $distance] none none none
            } else {
                set path [lindex $paths 0]
                record pair $prefix $bit $index [format %.3f $distance] \
                    [format %.1f [sta::time_sta_ui [$path slack]]] \
                    [get_full_name [get_property $path startpoint_clock]] [get_full_name [get_property $path endpoint_clock]]
            }
            incr index
        }
        incr count
    }
}

foreach {prefix name} $lone { record lone $prefix $name }
record end $count chains
close $table
puts "synchronizers: $corner: $count chains written to $::env(SYNC_TABLE)"
