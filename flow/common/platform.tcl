# ==================================================================
# platform.tcl
# ASAP7 files, corners and barred cells
# ==================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# ------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lef $platform_dir/lef/fakeregfile_128x64.lef
set rc_file   $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# ------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------

# LVT first: its library sets the units (ps, fF). No RVT.
set flavours {LVT SLVT}
set slow_libs {}
set fast_libs {}
set typical_libs {}
foreach flavour $flavours {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        lappend slow_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*]]
        lappend fast_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${flavour}_FF_nldm_*.lib*]] 0]
        lappend typical_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${flavour}_TT_nldm_*.lib*]] 0]
    }
}

# The SRAM flavour, the highest threshold, serves the top alone, which
# sets use_sram_flavour before it sources this file: delay cells for
# hold repair, which give the most delay for their area (an HB3xp67 40
# ps at FF against 24 ps in LVT), and the command clock's flops, whose
# clock-to-output is 15 ps slower. Only its buffer and flop libraries
# are read, and every cell of it stays barred but where the top's
# scripts place one. The tile's flow reads none of it, so its layout
# stays as it was.
if {[info exists use_sram_flavour] && $use_sram_flavour} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
    foreach {library_corner library_list} {SS slow_libs FF fast_libs TT typical_libs} {
        foreach family {INVBUF SEQ} {
            lappend $library_list [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_SRAM_${library_corner}_nldm_*.lib*]] 0]
        }
    }
}

set macro_lib $lib_dir/fakeregfile_128x64.lib

# ------------------------------------------------------------------
# Barred cells
# ------------------------------------------------------------------

# DFFHQx4 and DFFLQx4 have no scan twin; the flops with set and clear
# have none either. Latches and clock gates come only where the RTL
# places them. The fractional sizes stay barred as in the platform,
# since their pins crowd the tracks, but for the tile's synthesis below.
set dont_use_cells {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* ICG*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* *_ASAP7_75t_SRAM
}

# Synthesis maps to the x1 flops of each edge, whose scan twins
# (SDFHx1, SDFLx1) replace them after the floorplan.
set synthesis_dont_use [concat $dont_use_cells {
    DFFHQNx2_ASAP7_75t_* DFFHQNx3_ASAP7_75t_*
    DFFLQNx2_ASAP7_75t_* DFFLQNx3_ASAP7_75t_*
    SDF*_ASAP7_75t_*
}]

# The tile's synthesis also takes the fractional sizes of the logic
# cells, a third to a half smaller than the x1 cells (NAND2xp33 0.058
# against 0.087 um2, OAI21xp33 0.073 against 0.117). They took 200 um2
# off the tile's scan netlist and one die step each way, and the tile's
# router reached every pin of them cleanly. Layout repair still chooses
# from the cells above. The fractional inverters, no smaller than
# INVx1, and the delay cells stay barred.
set tile_fractional_cells  {*xp*_ASAP7_75t_L *xp*_ASAP7_75t_SL}
set tile_fractional_barred {INVxp*_ASAP7_75t_* HB*_ASAP7_75t_*}

# ------------------------------------------------------------------
# Special cells
# ------------------------------------------------------------------

set tap_cell      TAPCELL_ASAP7_75t_L
set tie_low_cell  TIELOx1_ASAP7_75t_L
set scan_swaps    {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
                   DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL DFFLQNx1_ASAP7_75t_SL SDFLx1_ASAP7_75t_SL}

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# One group: the functions that both netlists use most, in small
# drives of the low Vt, 20 cells and three tie cells (2.25 um2). The
# platform's fractional sizes stay barred here too.
set spare_cells {
    INVx1_ASAP7_75t_L    2   BUFx2_ASAP7_75t_L    2
    NAND2x1_ASAP7_75t_L  2   NOR2x1_ASAP7_75t_L   2
    AND2x2_ASAP7_75t_L   2   OR2x2_ASAP7_75t_L    2
    AO21x1_ASAP7_75t_L   2   AOI21x1_ASAP7_75t_L  1
    OAI21x1_ASAP7_75t_L  1   AO22x1_ASAP7_75t_L   1
    XOR2x1_ASAP7_75t_L   1   XNOR2x1_ASAP7_75t_L  1
    DFFHQNx1_ASAP7_75t_L 1
}
set spare_tie_cell   $tie_low_cell
set spare_tie_fanout 16
set spare_row_width  3.24

