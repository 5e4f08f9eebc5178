=================================================
Run 01: first synthesis and placement of the tile
=================================================

The first synthesis of ``rbf_tile`` with eight beams gave 31,601 cells, 9,779 of them
registers, 8.7% SLVT, on the RTL between commits 61fa28c and 44e9d9e. Placement at 44e9d9e on
the derived outline (116.2 x 97.2 um at 52% and 1.2:1) met the 888.8 ps clock at SS on ideal
clocks.

The hierarchical cell count showed where the size went. The two delay evaluators took 13,200
cells, of which the second existed only to evaluate the first five elements of a line's first
frame from the armed bank, because the line start arrived with that frame. The configuration
banks took 6,300 cells.

============================== ============ ============
Figure                         Synthesis    Placement
============================== ============ ============
cells                          31,601       30,536
setup WNS at SS                met          +25.3 ps
TNS                            0            0
hold (ideal clocks, no repair) \-           -4.1 ps
utilisation                    \-           53.9%
============================== ============ ============

Decision: ``BEAMS`` stays at 8. The count was above the 26,000 estimate because of the second
evaluator, which the line-start announcement of run 04 removed, not because of the beams.
