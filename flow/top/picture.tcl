# ==================================================================
# picture.tcl
# Layout picture of the placed top
# ==================================================================

source flow/common/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $::env(RAM_LEF)
read_lef $::env(TILE_LEF)
read_def $::env(DEF)

# The M5 to M9 grid and its M9 pins cover the spine from above, and
# display controls need the GUI, so the supply wires and pins are
# dropped from this session.
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
}

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible true
save_image -width 1200 $::env(PICTURE)
