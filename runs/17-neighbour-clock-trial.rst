====================================================
Run 17: the neighbours' insertion as a virtual clock
====================================================

The top's constraints find the neighbours' offset d while they are read, from the reference
register's arrival on the built tree, and set the element bus -max to 355 + d and the sample
bus -min to -d against that register. This run tried to state the neighbours' insertion in
plain constraints instead, on release 1.2's routed top (run 16's build of commit 71516a5,
read only), with sign-off's ``sdc``, ``slack`` and ``clocks`` checks.

The variant put the two buses against virtual clocks whose source latency is the neighbours'
insertion at the corner (595.0, 373.3 and 449.4 ps at SS, FF and TT, picked by
``SIGNOFF_CORNER``)::

    create_clock -name front_end_clk -period $core_period
    set_clock_latency -source $front_end_latency [get_clocks front_end_clk]
    create_clock -name link_clk -period $core_period
    set_clock_latency -source $link_latency [get_clocks link_clk]
    set_input_delay  -clock front_end_clk -max 355 -add_delay $element_inputs
    set_output_delay -clock link_clk -min 0 -add_delay $sample_outputs

Results
=======

Sign-off took the variant once the virtual clocks had an uncertainty entry: its port budget,
``no_help``, slack and clock checks passed at every corner. The slacks did not match the
measured form's. The table below gives the variant's slack less the baseline's, equal for
every port of a bus and for both modes.

======= ===================== ===================
Corner  Element bus setup     Sample bus hold
======= ===================== ===================
SS      +60.6 ps              -16.7 ps
FF      +36.9 ps              -12.3 ps
TT      +45.2 ps              -13.5 ps
======= ===================== ===================

Each difference is the clock driver's delay to the pin's loads (about 22, 12 and 16 ps)
plus or minus half of the reference register's early and late spread (38.6, 24.6 and 29.4 ps),
which the budgets against the reference carry and a source latency does not. A session of the
flow with three corners loaded (clock tree, global route and repair) has no
``SIGNOFF_CORNER``, and a source latency has one value there, so FF and TT would be timed at
SS's insertion on the element bus and SS and TT at FF's on the sample bus. The hand-off's plain
SDC by corner would also change (780 commands against 590, and the FF view's element bus at
355 ps against a 595 ps clock in place of 763.71 ps against the reference).

Decision
========

The computation stays, and the constraints now say why in a comment (commit eb3a51a). Nothing
of the build changed. Not run: the shift mode's hand-off and the other timing checks
(``constrained``, ``exceptions``, ``electrical``) on the variant.
