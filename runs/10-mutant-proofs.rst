===================================================
Run 10: mutant proofs near their time-out, mended
===================================================

A repeat of release 1.0's ``make signoff SIGNOFF_JOBS="8 --release"`` on a clean clone of
commit 819d867, on a 15-core machine with the locked limits beside it, ran 77 minutes and ended
with exit 2. Both levels gave SIGNOFF PASS (rbf_tile 28 passed, rbf_top 30 passed, the lock
check run at both) with the figures of run 09, and every own check passed but the mutant
proofs, which ended 4 of 5::

    FAIL held_gate_valid error expected differs 1204.2 s
    time-out after 1200 s

``held_gate_valid`` is the variant beside the tile's held-gate proof that must be told apart
(``cic_valid`` stuck at 1 in beam 5's held gate). Run 09 refuted it, but near its budget, so
the release build failed by chance.

Cause
=====

Every item, the variants that must differ included, ran the unbounded solver, whose time to
a counterexample varies widely. The harness was also read under its checkout path, which went
into the cell names, so the same item took 385 s in the working checkout and 602 s in the
release clone.

Fix
===

Commits 42b473f and 1fb35bb (``tests/cases/mutant_proof``):

- A variant that must differ is refuted by a bounded search along one fixed legal line at the
  tile's pins (reset in cycles 0 to 7, a frame every 64 cycles from cycle 8, ``seq_start`` in
  cycle 56), with the data pins free and the pin protocol assumed. The counterexample is kept
  as ``build/mutant_proof/ITEM/counterexample.vcd`` and its depth is printed. A bound reached
  without one fails.
- Equal mutants keep the unbounded proof.
- The harness is read from a copy under a fixed name, so every checkout builds the same model.
- The budget is 600 s an item, elaboration included. A time-out ends every solver of the item
  and fails, as an undecided result does.

Three runs of ``make mutant-proofs`` (3 jobs) on this machine gave the times below. Every run
ended ``mutant proofs: 5 of 5 as expected``.

=========================== ================= ======= ======= ======= ============
Item                        Verdict           Run 1   Run 2   Run 3   Worst share
=========================== ================= ======= ======= ======= ============
emit_index_bit1             equal, proved     13.6 s  16.0 s  17.7 s  3%
emit_index_bit0             differs, step 208 11.1 s  13.5 s  13.1 s  2%
emit_index_bit1_short_reset differs, step 4   5.6 s   7.3 s   6.5 s   1%
held_gate_odd               equal, proved     69.1 s  84.0 s  69.2 s  14%
held_gate_valid             differs, step 312 18.7 s  22.3 s  22.7 s  4%
=========================== ================= ======= ======= ======= ============

Marked as equal, the two differing variants fail (``--expect``): ``emit_index_bit0`` with its
counterexample at step 208, ``held_gate_valid`` with a refuted lemma. The unbounded proof of
``held_gate_odd`` still varies from 61 to 84 s between runs, about a seventh of its budget.

Top survivors of runs 07 and 09
===============================

The two top mutants that runs 07 and 09 argued were looked at again.

- ``u_ram_p1_m1.u_macro.ren_in`` stuck at 1 is not harmless. Its read meets the clear's write
  at address 0 in the first cycle of the clear after every core reset, which the memory's
  rules leave undefined (design review, DR-3). The memory model judged collisions only after
  both ports had idled for 16 cycles, which a stuck read enable never does. The model now
  counts the write port alone (commit 50d99f0), all twelve runs pass, and sign-off's fault
  ``ram_read_during_clear`` (read enable held on through the clear) fails ``cleared_memory``
  and every other run that resets the core: ``PASS faults 2 of 2``. Sign-off's mutant check
  simulates the memory model without its assertions, and the colliding read is never used,
  so run 11 still lists the mutant as a survivor (``survivor 20 (all)``).
- The reset left out of beam 5's armed-bank gate in tile 1 is not seen at the top's pins by
  any argument found: after every reset a line command's ``seq_arm`` rewrites the armed bank
  before the first ``seq_start``. The step that the argument lacks is that a line start
  flushes what the wrong active bank fed into the datapath before it. The unbounded solver left
  that property undecided after 1500 s, and a bounded search at the tile's pins reached step
  247 in 900 s without a verdict. The mutant stays argued, and is listed as open.
