# ==================================================================
# bumps.tcl
# Beamformer top bump map on the M9 straps
# ==================================================================

# ------------------------------------------------------------------
# Sites and nets
# ------------------------------------------------------------------

# Five columns about the spine's centre line and two sites a row, a
# quarter of the row pitch either side of the row's middle. A bump
# carries one net, and the nets alternate along both axes from VDD at
# the south-west site.
set columns [expr {int(floor(($die_width / 2.0 - $bump_pitch_x / 2.5) / $bump_pitch_x))}]
set bump_sites {}
set site_row 0
for {set row 0} {$row < $rows} {incr row} {
    set middle [expr {$die_margin + $row * $row_pitch + $tile_height / 2.0}]
    foreach y [list [expr {$middle - $row_pitch / 4.0}] [expr {$middle + $row_pitch / 4.0}]] {
        for {set column 0} {$column <= 2 * $columns} {incr column} {
            set x [expr {$spine_centre + ($column - $columns) * $bump_pitch_x}]
            set net [expr {($column + $site_row) % 2 == 0 ? "VDD" : "VSS"}]
            lappend bump_sites [list $x $y $net]
        }
        incr site_row
    }
}

# ------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------

proc strap_centres {block net_name layer_name} {
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
            lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $::micron}]
        }
    }
    return [lsort -real -unique $centres]
}

# The pad joins every strap of its net whose centre line it covers.
# M9 is thin enough that the pad's length counts too, so each of those
# straps is fed at the pad's two ends and its centre.
set straps [dict create VDD [strap_centres $block VDD M9] VSS [strap_centres $block VSS M9]]
set pad_half [expr {$bump_pad / 2.0}]

set bumps [open $build_dir/reports/bump_sites.txt w]
puts $bumps [format "%-6s %-4s %10s %10s %10s %10s" site net pad_x_um pad_y_um x_um y_um]
set sources {VDD {} VSS {}}
set index 0
foreach site $bump_sites {
    lassign $site pad_x pad_y net
    set fed 0
    foreach strap [dict get $straps $net] {
        if {abs($strap - $pad_x) > $pad_half} continue
        foreach y [list [expr {$pad_y - $pad_half}] $pad_y [expr {$pad_y + $pad_half}]] {
            puts $bumps [format "%-6d %-4s %10.3f %10.3f %10.3f %10.3f" $index $net $pad_x $pad_y $strap $y]
            dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap $y]
        }
        incr fed
    }
    if {$fed == 0} { error [format "bumps.tcl: the %s pad of site %d at x = %.3f um covers no strap of its net" $net $index $pad_x] }
    incr index
}
puts $bumps ""
foreach net {VDD VSS} {
    puts $bumps "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $bumps
