# ==================================================================
# picture.tcl
# Layout picture of the placed top
# ==================================================================

set use_sram_flavour 1
source flow/common/platform.tcl
source flow/common/spare_outline.tcl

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

# Signal wires hidden too, so that the spine's cells and the spare
# groups show.
spare_picture $::env(PICTURE) 1200 {
    Layers/*             visible true
    Nets/*               visible false
    Instances/Physical/* visible true
}
