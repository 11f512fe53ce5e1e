..
   =====================================================================
   16_closure.rst    Run 16: make signoff from a fresh clone
   =====================================================================

===========================================
Run 16: ``make signoff`` from a fresh clone
===========================================

1. Run
======

Run 16 is ``make signoff`` in a fresh clone of commit 293eafa, laid
beside the locked limits, on a machine that held no earlier build. It
carries run 15's fixes (runs/15_closure.rst) and three changes read from
run 15's records (doc/design_review.rst, section 5): double spacing only
on clock trunk nets whose cells span 40 um or more, global-route repair
margins of 25 ps for setup and 10 ps for hold, and routing on 14 pinned
threads.

The ECO stage was rewritten while the run placed and routed. Three
commits reached the clone by ``git pull`` before the ECO stage began,
and no stage was run twice:

.. table:: Changes that reached the clone during the run

   ======== ============================================== ===================
   Commit   Change                                         First stage to use it
   ======== ============================================== ===================
   e2d47d7  ECO stage: incremental route by default, slew   ECO
            repair and hold at both corners on sign-off's
            parasitics, DRT-1231 retries
   196b929  ECO stage: bounded incremental attempts,        ECO
            marker count, full detailed route on the
            global route as the last resort
   bb88c92  make ir-report copies its report into the       ir-report
            hand-off views
   ======== ============================================== ===================

Before they landed, the ECO script was tried on the platform's small
example block (a copy of the script with the block's own constraints,
outside the repository). The trial found that a DRT-1231 pin name lost
its escapes when read as a Tcl list, and that the incremental route
there could end with markers while the script went on; both were fixed
before the run reached the stage. The trial also saw the stage fail as
it should: FLW-0945 on 4 markers left and FLW-0941 on unrouted nets.

2. Synthesis to clock tree
==========================

Synthesis, placement and the tree are those of run 15, figure for
figure: 94,383 cells in the top module, 96,533 placed cells at 54% of
the core, setup +4.1 ps after placement, +2.30 ps and hold -0.59 ps
after the tree with 2,441 hold cells. Only the trunk rule differs:

.. code-block:: text

   cts: 617 non-leaf clock nets under 40.0 um keep the default rule
   cts: double spacing on 171 trunk nets

The stages took 2 min 9 s (synthesis), 4 min 51 s (global placement),
2 min 5 s (resize), 1 min 25 s (legalization) and 2 min 58 s (tree), on
a machine about three times as fast as run 15's.

3. Global route
===============

Global routing with its repair took 30 min 44 s. The route had no
overflow (22.48% of the resources used) and 1,130,639 um of wire. Setup
repair found 439 endpoints under its 25 ps margin and closed them by
resizing 292 cells (246 to another Vt), cloning 8 and adding 5 buffers.
Hold repair found 2,525 endpoints under its 10 ps margin and added
2,790 buffers (run 15: 1,306 at 5 ps).

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2             1109401        407911           36.77%             0 /  0 /  0
   M3             1557285        554908           35.63%             0 /  0 /  0
   M4             1188746        305466           25.70%             0 /  0 /  0
   M5             1327140        182276           13.73%             0 /  0 /  0
   M6             1074228        174669           16.26%             0 /  0 /  0
   M7             1015925          9947            0.98%             0 /  0 /  0
   Total          7272725       1635177           22.48%             0 /  0 /  0

4. Detailed route
=================

Detailed routing on 14 threads took 48 min 3 s at a peak of 22.7 GB and
ended with no marker, after 946,384 um of wire:

.. table:: Markers after each iteration

   ========== ======== ======== ========
   Iteration  Run 12   Run 15   Run 16
   ========== ======== ======== ========
   0          39,018   52,022   43,442
   1          4,819    8,207    6,207
   2          3,094    6,417    4,164
   3          98       382      266
   4 onward   2        12 to 0  44, 5, 2, 2, 0
   ========== ======== ======== ========

With the trunk rule on 171 nets instead of 788, the first iteration
left 16% fewer markers than run 15's. The machines differ, so the two
runs' times do not compare.

5. ECO stage, first attempt
===========================

The ECO stage read sign-off's own SS and FF extraction of the routed
database (``signoff run --only parasitics``, 8 min) with the flow's
constraints of the built tree. Its slack before and after each repair,
in its own session (new nets estimated from placement):

.. code-block:: text

   eco: before               setup  -27.08 ps on  50 endpoints, hold slow  -26.17 ps on   5, hold fast  -11.59 ps on  43
   eco: after design repair  setup    3.94 ps on   0 endpoints, hold slow  -26.17 ps on   5, hold fast  -11.59 ps on  43
   eco: after setup repair   setup   15.37 ps on   0 endpoints, hold slow  -26.17 ps on   5, hold fast  -11.59 ps on  43
   eco: after hold repair    setup   15.37 ps on   0 endpoints, hold slow    0.02 ps on   0, hold fast    1.30 ps on   0
   eco: 92 new, resized or moved cells (1 moved)
   eco: 1065 cells beside them, 1879 nets to route again, 1788 wires removed

Slew repair found 3 nets over the limit and mended them with one resize
and 3 buffers, and that alone took setup from -27.08 ps to +3.94 ps: the
setup misses lay behind those slow edges. Setup repair then swapped one
cell's Vt, and hold repair added 88 delay cells. Hold repair reported
RSZ-0064: its last 47 cells went into endpoints between 0 and 3 ps, and
the worst, u_reset_sync.first_stage, stayed at +0.017 ps, since the
flow's constraints time rst_n to that flop for hold while sign-off's
functional mode does not.

Global route to detailed route had lost more than the margins allowed
for: setup from +25.0 ps at global route to -27.1 ps, hold from +10 ps
to -26.2 ps at SS and -11.6 ps at FF, on sign-off's extraction. The
setup loss sat on 3 nets whose slew the route pushed over the limit.

The incremental route did not end:

.. table:: Incremental route attempts

   ======== ===================================================== ==========
   Attempt  Stopped on                                            Session time
   ======== ===================================================== ==========
   1        DRT-1231, u_payload.low_q[316] SE, iteration 0 at 90%  12.5 min
   2        DRT-1231, u_payload.low_q[500] SE, iteration 1         31.2 min
   3        DRT-1231, u_ingress.slots[1].beat_q[307] D             51.0 min
   ======== ===================================================== ==========

Each stopped pin was on a flop that the ECO had not touched, and each
retry removed the wires of every net on that flop (its clock leaf, its
scan-enable branch and its data nets). The full detailed route that the
script then ran in the same session reached 6,654 markers in its
seventh iteration and kept that count to its 64th (2,155 shorts, 2,116
spacing and 1,767 end-of-line markers, mostly on M2 and M3), and the
stage failed on them (FLW-0945). Why the full route stalled there was
not examined; on the small block a full route in a session of its own
had ended clean, and one after an incremental attempt had not.

The make target had copied the base variant's final database into the
eco variant before the ECO, and the failed stage left that copy in
place, so the next ``make signoff`` started the views from it. That was
seen within two minutes and stopped; ``make eco`` now removes the copied
final database first (commit 3eb8f18). The ECO stage now routes the
whole block again on the updated global route by default (commit
6527179), and run 16's ECO was made again from the base database with
that script, with the same sign-off extraction (ECO_SPEF).

6. ECO stage, as built
======================

The stage was made again from the base database with the same sign-off
extraction. Its repairs were those of section 5, figure for figure (the
session is deterministic at a fixed thread count). The wires of all
104,591 routed nets were then removed, their global-route guides put
back, and the whole block was routed again:

.. table:: Full detailed route of the ECO

   ========== =========
   Iteration  Markers
   ========== =========
   0          43,318
   1          6,284
   2          4,309
   3          240
   4 onward   15, 3, 3, 0
   ========== =========

The route took 42.3 min of the 48.0 min session at a peak of 27.2 GB.
The session's slack after it, on its own extraction with sign-off's via
resistances and the flow's constraints:

.. code-block:: text

   eco: after                setup    1.82 ps on   0 endpoints, hold slow   -0.64 ps on   1, hold fast   -0.73 ps on   1

The new wires cost hold 0.7 ps on one endpoint at each corner
(u_leg.port_q[6] to u_header.entry[5].port_q[6] at FF). The stage now
ends with Vt swaps on its own extraction (commit 312c825), which need no
route. Here they were run on the ECO database with that script, before
the final report and GDS, and swapped 2 cells to a slower Vt:

.. code-block:: text

   eco_vt before: setup +1.82 ps, hold slow -0.64 ps, hold fast -2.59 ps
   eco_vt after:  setup +1.82 ps, hold slow +6.49 ps, hold fast +2.05 ps

Both sessions read the same extraction, the route session once per
corner and the Vt session once for both, yet they differ at the fast
corner before the swaps (-2.59 ps against -0.73 ps); the cause was not
examined. Sign-off's own figures are in section 7.

7. Sign-off
===========

The views were built from the ECO database in one session a corner
(8 min), kept in views/ with a manifest naming run 16 (commit 2946f2f),
and the signoff rows for slack, electrical, clocks and record were
removed from the pending list of that commit. ``signoff run
signoff/mre.toml -j 12 -D variant=eco --record`` then ran in the clone
at that commit for 29.5 min:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 722 s
   PASS  electrical   25 of 25 items passed, 716 s
   FAIL  ir           1 of 2 items passed, 1016 s
           fail drop/VDD: 2.6824 % (at most 2.4), 18.8 mV at wire15166 (230.202, 139.05)
   PASS  rtl          7 of 7 items passed, 1335 s
   FAIL  clocks       28 of 32 items passed, 1556 s
           fail slew/func/TT: 146.54 ps (at most 60), u_header.entry[2].port_q[1]$_DFF_P_/CLK; 52 of 19466 pins over
   PASS  routing      6 of 6 items passed, 1750 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mre (not signed off): 27 passed; failed: ir, clocks; not applicable: frozen, antenna, levels, faults, record

The clocks item fails alike in all four modes. The worst slack of each
mode and corner, from the run's own reports:

.. table:: Signoff slack of run 16 (ps)

   ======== ====== ====== ====== ====== ====== ======
   Mode     Setup  Setup  Setup  Hold   Hold   Hold
            SS     TT     FF     SS     TT     FF
   ======== ====== ====== ====== ====== ====== ======
   func     +1.8   +140.4 +183.6 +12.8  +8.4   +2.2
   shift    +711.0 +795.9 +840.5 +12.8  +8.4   +2.2
   capture  +1.8   +140.4 +183.6 +12.8  +8.4   +2.2
   mbist    +1.8   +140.4 +183.6 +12.8  +8.4   +2.2
   ======== ====== ====== ====== ====== ====== ======

The ECO session's last figures on its own extraction (+1.82 ps setup)
agree with signoff's to 0.02 ps.

The two misses, as far as they were read:

* ir: the worst VDD nodes lie in the column x = 230 um between the
  payload macros, at y = 139 and 175 um, on the repair buffer wire15166,
  the macro clock buffer clkbuf_macro_6, a clock dummy load and cells of
  the payload bank's register file. Run 12's own IR report at 1.25 times
  the workload had its worst node in the same column (230.0, 93.2). The
  power is that of run 12 (122.4 mW against 122 mW), so the drop rose
  with the cells that run 15's fixes put into that channel. VSS passes.
* clocks: the worst pin hangs on clknet_4_12_0 of the gated branch
  u_header.entry[2].template_clock, a BUFx12 that drives 8 pins spread
  over 130.3 um with no leaf buffer near its flops. That net also
  carries the trunk rule, since its name is not a leaf's. The other 51
  pins were not traced. The tree is run 15's, whose clocks check never
  reported.

The project's checks on the same database: scan flush of all 16 chains,
the reset checks, TAP and BIST, and the final checks (SLVT 6.1%, 105,840
cells, 55.9% utilization with the macros) pass; the failing cases fail
as they should. In the first pass the SLVT case could not run, because
the ECO target had removed the copied final constraints; ``make eco``
now writes them (do-6_final.sdc), and the case then failed on its SLVT
database as it should.

After the signoff run, on the same database:

* ``make ir-report`` (1.25 times the workload, 99.7 mW) failed on VDD:
  23.0 mV, 3.29% against 3%, at (230.2, 139.1), the column of the
  signoff ir miss; VSS read 2.48% at (77.3, 132.8) and passes
  (runs/ir_report_r16.txt, runs/ir_report_r16.png). Since it failed,
  it did not copy itself into the views.
* ``make check-views``: the abstract check passes (1,118 signal pins on
  their edges, layers and positions, 49 bumps). The SS model meets every
  port budget, but its port slack differs from the routed block's by up
  to 20.8 ps (ing_data[34] setup, the model the more pessimistic),
  2.08% of the period against the 2% bar, so the check fails (run 12:
  18.6 ps). Both checks' failing cases fail as they should.

8. Time
=======

.. table:: Time of make signoff, run 16 (15 cores)

   ========================================== ==========
   Step                                       Time
   ========================================== ==========
   Synthesis to the routed, reported database 1 h 41 min
   ECO stage as built (extraction 8 min)      66 min
   First ECO attempt, failed (section 5)      59 min
   Views, one session a corner                8 min
   signoff run, 12 jobs                       29.5 min
   ========================================== ==========
