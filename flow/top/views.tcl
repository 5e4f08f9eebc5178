# ==================================================================
# views.tcl
# Slow and fast timing views of the top
# ==================================================================

# Cells, the SRAM's typical view and the tile's own view of each
# corner. Needs TILE_LIB (slow) and TILE_LIB_FAST.
source flow/common/corners.tcl

read_liberty -corner slow $macro_lib
read_liberty -corner fast $macro_lib
read_liberty -corner slow $::env(TILE_LIB)
read_liberty -corner fast $::env(TILE_LIB_FAST)
