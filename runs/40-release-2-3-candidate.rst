=========================================
Run 40: release 2.3's recorded candidate
=========================================

A clean clone of commit d6fccaf, which holds the tile's C copy, the centred M5 straps, the bump
map and the capture mode, was built and signed off with ``make -j3 signoff SIGNOFF_JOBS="6
--record"`` (75 min, exit 2).

Sign-off
========

Both levels passed. The record check is left out of a recording run::

    SIGNOFF PASS rbf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rbf_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The main figures are listed below.

=================================== ====================== ==========================
Figure                              Tile                   Top
=================================== ====================== ==========================
setup at SS, ``func``               +41.0 ps               +21.3 ps
hold at FF                          +6.7 ps                +7.1 ps
setup at SS / hold at FF, capture   \-                     +138.5 ps / +7.1 ps
power at TT on the workload         13.12 mW               259.5 mW (estimate)
static drop, VDD / VSS              0.337% / 0.397%        1.135% / 1.161% (estimate)
die                                 8,995 um²              94,215 um²
=================================== ====================== ==========================

Own checks
==========

Two own checks failed, and every other passed:

* ``make synchronizers``: "u_packet_fifo.u_write_reset_sync bit 0, stages 0-1 on core_clk:
  buffer load_slew2919 (BUFx2_ASAP7_75t_L) between the stages, where only one inverter may
  stand". The placement's electrical repair had buffered the net from the first stage's
  inverter into the second stage while the two still stood apart. The nets between the
  core_clk stages are now kept from that repair and freed for the restitching (commit 2812f43).
* ``make check-floorplan-bad-top``: the case that moves the first merge stage's spare group
  into row 0's centre channel landed it over the SRAMs, since the group now stands 7 um west
  of the channel. The case moves it 10 um east as well (commit 0c75aa0).

Flat timing read setup +17.7 ps at SS with an insertion of 590.4 ps from the pin and a skew of
89.9 ps, hold +7.0 ps at FF, the port-register spread at 10.0, 18.1 and 13.7 ps at SS, FF and
TT, capture +126.7 / +7.0 ps and shift +679.9 / +8.0 ps. The synchronizers' MTBF was 7.88e4
years for eight blocks.

Hold buffers
============

The top held 1,876 hold buffers, over the release's target of 1,822 (1,692 in run 38). Against
release 2.2's layout built again from commit ceb333e, the increase lies on core_clk scan hops
(300 against 217), core_clk paths between registers (268 against 219) and cmd_clk paths timed
in both func and shift (273 against 230). The capture mode's own rounds inserted 20. Top-only
trials on this tile and synthesis, each one build, gave the counts below; the flow's slacks are
after the repair on extracted wires.

===== ============================================== ========= ============== ==========
Trial Change                                         Hold      func setup /   capture
                                                     buffers   hold (ps)      setup (ps)
===== ============================================== ========= ============== ==========
T0    none (this run's flow)                         1,876     +8.5 / +4.7    +133.1
T1    no capture setup repair at the tree or the     1,694     -1.7 / +3.7    +24.1
      global routes
T3    capture setup repair on the global routes      1,692     -17.1 / +2.5   +25.7
      only
T5    capture setup repair on the failing paths'     1,858     -44.4 / +3.4   +42.0
      cells alone
T6    capture setup repair ahead of func's           1,848     -24.1 / +7.0   +18.7
T8    the synchronizers' nets kept at placement      1,847     +30.6 / +7.2   +80.0
T9    T8 and T1 together                             1,793     -34.4 / +6.2   +27.6
===== ============================================== ========= ============== ==========

T6 and T9 also keep the synchronizers' nets at placement.

The capture mode's setup repair behind the tree is what costs hold buffers. The tool's repair
sizes every cell together for slack and area, and in capture, at 5.0 ns, it resized 1,618
cells (803 up) for the 300 scan_en ends that missed. Without it, capture setup stands at -280
ps before the repair on extracted wires, which then takes func's setup margin (T1, T3, T9).
Repairing only the failing paths' cells (T5) or capture ahead of func (T6) did not bring the
count down. T8 is the flow of commit 2812f43, which keeps every other target, and the hold
buffer count stands in ``tb/pending`` with its figure.
