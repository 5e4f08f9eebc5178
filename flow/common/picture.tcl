# ==================================================================
# picture.tcl
# Layout picture of a placed DEF
# ==================================================================

source flow/common/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(DEF)

# Supply wires hidden, so that the cells and pins show.
save_image -width 1200 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE)
