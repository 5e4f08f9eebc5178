===========================================================
Run 02: clock tree, routing and first sign-offs of the tile
===========================================================

The tile was taken from placement to GDS and signed off several times on the RTL of run 01.
Each row below changed one thing after reading the reports.

=== ======================================= ==================================================
#   Change                                  Result
=== ======================================= ==================================================
1   clock tree, skew bound 25 ps,           167 to 191 ps insertion, skew 24.7 ps, 4,964 hold
    hold margin 10 ps                       buffers, 59.2% utilisation
2   hold margin 4 ps, skew bound 15 ps      186 to 194 ps, skew 7.7 ps, 2,609 hold buffers
3   global route                            no overflow; setup repair on a met design traded
                                            slack for area, so it now runs only below 15 ps
4   detailed route and extraction           1,827 to 0 router violations; SS +35.7 ps, FF hold
                                            +2.7 ps
5   first sign-off                          failed on a dead tie net and an unbuffered
                                            ``scan_out[0]``; both fixed in the flow
6   chains stitched again by clock leaf     hold buffers at the tree 2,609 to 1,116, cells
    after the tree                          30,476 to 29,252, scan wire +4%
7   sign-off with port budgets              every check passed but ``sdc``, which needed the
                                            tile's own port entries (added to
                                            ``signoff/rbf_tile.toml``)
=== ======================================= ==================================================

The sign-off of the layout at RTL 326ada3 (snapshot build/snap/tile1) gave setup +47.5 ps and
hold +4.9 ps, 26,115 synthesized cells and 16.5 mW, with ``sdc`` and ``record`` the only
failures.
