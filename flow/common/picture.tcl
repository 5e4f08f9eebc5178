# ==================================================================
# picture.tcl
# Layout picture of a placed DEF
# ==================================================================

source flow/common/platform.tcl
source flow/common/spare_outline.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(DEF)

# Supply wires hidden, so that the cells and pins show.
spare_picture $::env(PICTURE) 1200 {
    Nets/Power  visible false
    Nets/Ground visible false
}
