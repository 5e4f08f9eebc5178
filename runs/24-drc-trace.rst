=====================================================
Run 24: the DRC marker of run 20, traced and cleared
=====================================================

Run 20's release build of commit c3ee1c0 failed the top's sign-off DRC at one spot among the
hold buffers that its 6 ps repair margin had added. The build was made again from that commit,
with run 22's tile, which is the same, copied in and the tools at 4 threads in place of 5 and
6. Its sign-off DRC (``signoff run signoff/rbf_top.toml --only drc``) found the same marker::

    FAIL  drc          3 of 4 items passed, 3100 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
            direction perpendicular to the M1 length' at (118.45, 294.71) in rbf_top; stock
            blocks have none

Cause
=====

The V0 is the one inside ``hold4653``, an HB3xp67 placed FS at (118.368, 294.570), under the
horizontal M1 finger of its input pin A (x 118.386 to 118.463, y 294.696 to 294.714). In the
cell as drawn the finger's top and bottom edges meet the V0's, which is what the rule asks. The
net ``_14726_`` from the inverter ``_21300_`` beside it was routed again by the repair on
extracted wires, which reached the finger from two M2 tracks, one on each side of it: a VIA12 at
(118.449, 294.723), an M1 wire down to (118.449, 294.687) across the finger right over the V0,
and a second VIA12 there. With the wire and the vias' M1 pads, the M1 around the V0 runs from
y 294.676 to 294.734, so no pair of the V0's opposite edges meets its M1 any more.

The router let it through because nothing it reads forbids it. The cell views hold no V0, the
technology LEF gives V0 a width and spacing alone, and to the router a wire of a net over that
net's own pin is legal. The detailed route starts at M2 (``bottom_layer``, since run 05 found
the same rule broken in the tile), but the repair on extracted wires routed the nets that it
changed with M1 allowed. After the detailed route that build had no wire on M1; after the
repair it had 33 um on 480 nets. So the marker's place depended on which nets the repair
touched, and the 6 ps margin of run 20 touched this one.

Fix
===

The repair on extracted wires routes from ``bottom_layer`` as the detailed route does (commit
551620f). The same build, made again from its repair stage with only that line changed, kept
its placement and hold buffers, reached pin A with one VIA12 on the pin's vertical part, left
no wire on M1 and ended the route with no violation. Its repair read the same hold (+6.0 ps)
and setup (+65.0 ps in func). Its sign-off DRC passed::

    PASS  drc          3 of 3 items passed, 3627 s
            note: the deck ran on 216 of the die's 1080 windows; --seed draws others

On main, the trial build of run 23 with the repair routed from M1 left 278 wire segments on
M1, and with the fix none. The trial build routed from M2 passed sign-off's DRC (3563 s), and
so did the release build, run 25. The repair's hold margin went to 9 ps for the miscorrelation
that run 23 measured, not for the DRC.

Not checked
===========

Sign-off's DRC samples 216 of the top's 1,080 windows, the same ones in every run; the marker
lay in one of them.
