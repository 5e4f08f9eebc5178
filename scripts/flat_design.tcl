# ==================================================================
# flat_design.tcl
# Both levels' routed netlists and parasitics, read flat
# ==================================================================

# Sourced by the flat timing scripts after their inputs are checked.
# They set mode, corner, top_netlist, tile_netlist, tile_spef,
# top_spef, boundary_spef, trial, tiles and report, and define
# finish {status message}, which ends the session.

# ------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------

set use_sram_flavour 1
source flow/common/platform.tcl
set libraries [dict get [dict create slow $slow_libs fast $fast_libs typical $typical_libs] $corner]
foreach library $libraries { read_liberty $library }
read_liberty $macro_lib

read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design rbf_top]} { finish 1 "FAIL: $mode $corner: rbf_top does not link" }

for {set tile 0} {$tile < $tiles} {incr tile} {
    set instance [get_cells -quiet u_tile_$tile]
    if {$instance eq "" || [get_property $instance ref_name] ne "rbf_tile"} {
        finish 1 "FAIL: $mode $corner: u_tile_$tile is not an instance of rbf_tile"
    }
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

for {set tile 0} {$tile < $tiles} {incr tile} {
    read_spef -path u_tile_$tile $tile_spef
}
if {!$trial} {
    read_spef $top_spef
    read_spef $boundary_spef
}

# Each level's SPEF ends a net that crosses the tile edge at the tile
# pin, and the timer annotates neither part of it; the nets written by
# scripts/stitch_spef.py from both carry the whole wire. A driver left
# without parasitics passes only where its net has no load.
if {!$trial} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        finish 1 "FAIL: $mode $corner: the parasitic annotation report was not understood"
    }
    set loaded 0
    set listing 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ unannotated drivers} $line]} { set listing 1; continue }
        if {[regexp {^Found} $line]} { set listing 0; continue }
        if {!$listing || ![regexp {^\s+(\S+)\s*$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { finish 1 "FAIL: $mode $corner: unannotated driver $name not found" }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr loaded }
    }
    if {$partial || $loaded} {
        finish 1 "FAIL: $mode $corner: $partial partially annotated nets and $loaded loaded nets without parasitics"
    }
    puts $report "parasitics: every loaded net annotated"
}
