# ==================================================================
# abstract.tcl
# Tile abstract for the top from a tile database
# ==================================================================

# Every layer that the tile uses is blocked over its whole outline, so
# the top routes around it and joins only its pins.
source flow/common/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_db $::env(TILE_DB)
write_abstract_lef -bloat_occupied_layers $::env(TILE_LEF)
