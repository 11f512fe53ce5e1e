..
   =====================================================================
   22_release.rst    Release run of 1.1: spares and incremental ECO
   =====================================================================

==============================================
Run 22: release run of 1.1
==============================================

1. Run
======

Run 22 is ``make signoff`` in a fresh clone of commit 8bcc375, beside
the locked limits, in one go, with HOME unset. It carries the spare
modules of 25 cells (specification, section 8.5), the ECO stage in
sessions of its own with the incremental route of run 21, the Vt step
that reads its extraction for each corner, the IR report counted both
ways and the GDS with its dates set to zero. It took 3 h 34 min on this
machine: 1 h 46 min to the routed and reported base database (global
route 41 min, detailed route 43 min on 14 threads), 50 min for the ECO
stage (sign-off's extraction 8 min, edits 3 min, incremental route 30
min), then the views, the signoff run on 8 jobs and the project's own
checks.

2. ECO stage
============

The ECO session and the incremental route session printed the lines
below (flow constraints, sign-off's extraction of the base database for
the ECO session, the stage's own extraction after the route).

.. code-block:: text

   eco: after hold repair      setup slow    8.04 ps on   0, setup fast  161.80 ps on   0, hold slow    6.88 ps on   0, hold fast    3.00 ps on   0
   eco: edited database written         2.9 min
   eco: 65 nets with a split end on a pin and 154 nets with a non-default rule lose their wires
   eco: incremental route of 6046 nets, guides cleared on 101940 routed nets
   eco: incremental route ended with 0 markers
   eco: after incremental route setup slow    5.00 ps on   0, setup fast  161.80 ps on   0, hold slow    7.97 ps on   0, hold fast   -9.80 ...
   eco: 26 cells swapped to a slower Vt, 0 swaps taken back for setup
   eco: Vt step after          setup slow    5.00 ps on   0, setup fast  161.80 ps on   0, hold slow    7.97 ps on   0, hold fast    1.58 ...

The incremental route ended clean in 29.5 min on 14 threads, so the
fallback full route was not taken (run 19's full route took 43 min).
The route cost the fast corner 12.8 ps of hold on rerouted clock nets,
which the Vt step mended with 26 swaps. The table below sets the ECO
session's figures beside sign-off's on the final database.

.. table:: ECO stage and sign-off on the final database of run 22

   ================ ============= ============= ============= =============
   Figure           ECO session   After route   After Vt step Sign-off
   ================ ============= ============= ============= =============
   Setup, SS        +8.04 ps      +5.00 ps      +5.00 ps      +5.0 ps
   Setup, FF        +161.80 ps    +161.80 ps    +161.80 ps    +162.9 ps
   Hold, SS         +6.88 ps      +7.97 ps      +7.97 ps      +11.0 ps
   Hold, FF         +3.00 ps      -9.80 ps      +1.58 ps      +1.58 ps
   ================ ============= ============= ============= =============

The Vt step's fast-corner hold equals sign-off's (+1.58 ps), where in
run 19 the single read of the extraction gave -3.06 ps against the ECO
session's +0.14 ps.

3. Sign-off
===========

The signoff run of ``make signoff`` passed 29 checks, and frozen,
antenna, levels and faults had nothing to judge. It failed on rebuilt
alone, since views/ still held run 19's Liberty views. The record
check passed against run 19's figures. The project's own steps gave
the results below.

.. table:: Project steps of run 22

   ============== ======= ==================================================
   Step           Result  Note
   ============== ======= ==================================================
   final checks   pass    109,228 cells (97,549 logic, 5,696 hold, 3,908
                          clock, 2,075 spare), SLVT 5.8%, utilization 56.6%
   ir report      pass    hand-off VDD 1.55%, VSS 2.00% at 154.9 mW
   project checks fail    scan flush, reset, TAP and BIST pass; the SLVT
                          case failed (see below)
   view checks    pass    model within 4.5 ps of the block (0.45%)
   spare check    pass    worst distance 27.5 um (and2), 1.94% of the
                          107,153 logic cells
   ============== ======= ==================================================

The SLVT case swaps every cell of a copy to SLVT and expects the final
checks to fail. Its script stopped on the first spare gate, which the
flow marks do-not-touch (``[ERROR ODB-0368] Attempt to change master
of dont_touch instance spare_m62_buf_1``), so the case failed before
judging anything. The script now skips marked cells. Run again with the
fixed script on run 22's database, it swapped the rest to 98.3% SLVT
and the final checks failed as expected (``final checks: FAIL, SLVT
share 98.3% over 35%``). The fix is a test script only; the project
checks of ``make signoff`` were not run again in one go.

Then run 22's views, the record (``signoff run --record --only
placement,slack,power,routing``) and the pending list without the row
of the full ECO route were committed (commit 4218bcf), and ``signoff
run --release`` ran on the same database in a checkout of that commit.

4. Not run
==========

The trial metal-only change on this database (run 23) stopped in its
incremental route (Rennes-MRE release notes, section 5.4). Hold at the fast
corner after the route (+1.6 ps) rests on the Vt step's swaps; the
route's loss of hold on rerouted clock nets is not fixed at its cause.
