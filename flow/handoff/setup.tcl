# ==================================================================
# setup.tcl
# Kit views and corners for hand-off sessions
# ==================================================================

# DESIGN names the level. The top also needs RAM_LEF, TILE_LEF and the
# tile's view of each corner (TILE_LIB, TILE_LIB_FAST, TILE_LIB_TYPICAL).
set use_sram_flavour 1
source flow/common/platform.tcl

set design $::env(DESIGN)
if {$design ni {rbf_tile rbf_top}} { error "setup.tcl: unknown level '$design'" }

# Corner names and the suffixes of the views. CORNERS may name fewer.
set corners {slow fast typical}
if {[info exists ::env(CORNERS)]} { set corners $::env(CORNERS) }
set suffixes {slow SS fast FF typical TT}

# ------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }

# ------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------

set kit_libs [dict create slow $slow_libs fast $fast_libs typical $typical_libs]
define_corners {*}$corners
foreach corner $corners {
    foreach lib [dict get $kit_libs $corner] { read_liberty -corner $corner $lib }
}

# The memory and the tile inside the top, as the top's stages read them.
# The memory has a typical view alone, which every corner takes.
proc read_memory_views {} {
    read_lef $::env(RAM_LEF)
    foreach corner $::corners { read_liberty -corner $corner $::macro_lib }
}

proc read_tile_views {} {
    read_lef $::env(TILE_LEF)
    set tile_libs [dict create slow $::env(TILE_LIB) fast $::env(TILE_LIB_FAST) typical $::env(TILE_LIB_TYPICAL)]
    foreach corner $::corners { read_liberty -corner $corner [dict get $tile_libs $corner] }
}
