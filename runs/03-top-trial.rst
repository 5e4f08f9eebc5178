==================================
Run 03: first placement of the top
==================================

The top was placed on a floorplan derived from the tile's abstract (113.2 x 95.0 um at the
time), with a die of 280.8 x 416.9 um, a 50.1 um spine and 10.8 um row channels.

The overall WNS was -302.8 ps (TNS -135,586 ps). The paths ran from ``scan_en``, which the
func mode left free with a test budget of 296 ps, into the scan enables of the falling-edge
SRAM launch flops, which have half a cycle. ``scan_en`` is tied low by the chip in
functional operation, so the func mode now holds it at 0 and the shift paths are timed in the
shift mode (commit 69ecfdc).

Without ``scan_en`` the worst register path was -7.2 ps, from ``u_row_3.write_index_q`` to a
feeder's ``ram_write_nibble`` through ten levels after a fanout of 17. The feeders now
register their own copy of the write controls, sent one cycle ahead (commit 2a65cf7), and the
path left the list of worst paths (+186 ps in synthesis).

====================== ============== ==============
Figure                 Before         After
====================== ============== ==============
WNS at SS (placement)  -302.8 ps      +55 ps (run 06)
register paths         -7.2 ps        met
====================== ============== ==============
