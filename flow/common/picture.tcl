# ==================================================================
# picture.tcl
# Layout picture of a placed DEF
# ==================================================================

source flow/common/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(DEF)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible true
save_image -width 1200 $::env(PICTURE)
