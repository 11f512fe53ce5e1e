..
   =====================================================================
   19_signoff.rst    make signoff with the row-end straps, port buffers
                     and split clock nets
   =====================================================================

==========================================================================
Run 19: make signoff with row-end straps, input buffers at the pins and
split clock nets
==========================================================================

Run 19 is ``make signoff`` in a fresh clone of 7e53efb beside the lock,
in one go. Against run 16 it carries three changes, each aimed at one of
run 16's open items.

1. Changes and the evidence for them
====================================

1.1 Clock nets split onto leaf buffers (aa9f639)
-------------------------------------------------

Made and tried to the tree stage in run 17 (runs/17_clock_split.rst):
the flops of every tree net spanning 60 um or more go on new BUFx12 leaf
buffers, one for each 20 um cluster, and no net that drives flops gets
the trunk rule. Run 19 is its first route and sign-off.

1.2 An M5 strap pair inside each far row end (b19732e)
-------------------------------------------------------

Run 16's worst VDD node and the IR report's worst VSS node lie at row
ends beside macros, where the rails were fed from a strap pair 10.4 to
10.5 um inside the row (runs/18_strap_offset.rst). The grid script now
reads the rows as cut by the macros and puts a pair 0.6 um inside each
row end whose nearest pair lies more than 2.7 um (a quarter pitch)
inside the row. On the frozen floorplan that gives nine pairs:

.. code-block:: text

   [INFO FLW-0950] M5 pair at the row end 29.112 um (offset 27.012 um)
   [INFO FLW-0950] M5 pair at the row end 49.578 um (offset 47.478 um)
   [INFO FLW-0950] M5 pair at the row end 76.794 um (offset 74.694 um)
   [INFO FLW-0950] M5 pair at the row end 158.766 um (offset 156.666 um)
   [INFO FLW-0950] M5 pair at the row end 230.100 um (offset 228.000 um)
   [INFO FLW-0950] M5 pair at the row end 257.316 um (offset 255.216 um)
   [INFO FLW-0950] M5 pair at the row end 312.072 um (offset 309.972 um)
   [INFO FLW-0950] M5 pair at the row end 328.974 um (offset 326.874 um)
   [INFO FLW-0950] M5 pair at the row end 346.848 um (offset 344.748 um)

It was judged before the run with the early estimate (make early-ir)
on run 18's placed database, with the grid ripped up and built again by
each script, so that the cells and their currents are the same. The
table gives the worst drop in mV within 4 to 5 um of each row end, and
over the whole block.

.. table:: Early IR estimate on one placement, by grid (mV)

   ==================================== ========== ========== ==========
   Where                                Run 16's   Row-end    Run 18's
                                        grid       pairs      offset
   ==================================== ========== ========== ==========
   VDD, west end, payload high halves   9.7        4.0        4.1
   VDD, east end, node channel          8.5        4.5        6.7
   VDD, west end, node channel          6.8        4.2        7.0
   VDD, east end, payload low halves    5.4        3.5        4.4
   VSS, east end, node channel          9.5        5.0        8.2
   VSS, west end, node channel          7.6        4.6        7.8
   VSS, east end, payload low halves    5.9        4.0        5.1
   VDD, whole block                     39.0       33.8       30.8
   VSS, whole block                     40.8       35.3       32.6
   ==================================== ========== ========== ==========

The estimate's worst node over the whole block is not at a row end but
at a group of clock gates of u_egress at (167.7, 29.4), which the early
estimate loads at a fixed activity before the tree is built, and whose
distance to the nearest strap differs between the grids by up to 1.4 um.
Sign-off on run 16 read 3.4 mV there against 18.8 mV at the worst row
end, and 15.0, 12.3, 11.7 and 14.8 mV at the other row ends in the
table, so the row ends decide sign-off's figure and the estimate's
whole-block worst does not.

1.3 Input port buffers at their pins (7e53efb)
----------------------------------------------

Run 16's view check read the SS model's port slack up to 20.8 ps below
the block's (ing_data[34] setup) against 2% of the period. The
difference follows the port's capacitance in the model:

.. table:: Model less block setup slack by the port's capacitance in the model (run 16, inputs)

   ================ ======= ==================== ===================
   Capacitance      Ports   Mean difference (ps) Largest (ps)
   ================ ======= ==================== ===================
   under 2 fF       241     0.1                  2.9
   5 to 15 fF       156     -0.3                 7.7
   15 fF and more   112     9.3                  20.8
   ================ ======= ==================== ===================

The flow buffers every input port before global placement, and the
placer drew 269 of the 567 input buffers towards their loads: the buffer
of ing_data[34] stood 122 um from its pin (140.6, 5.4 against 18.8,
0.0), so the port itself drove 31 fF of wire. The model lumps that wire
into the pin's capacitance, which the driving cell of the constraints
then sees without the wire's resistance, where the block sees the wire.
Writing the SS model from sign-off's SS parasitics instead of the
views' own extraction gave the same 20.8 ps, so the extraction is not
the cause. After global placement, each input port's buffer now moves
to its pin, and the resizer repairs the long net from the buffer to the
loads:

.. code-block:: text

   [INFO FLW-0951] port buffers: 545 input buffers moved to their pins, the farthest 151.7 um (ing_data[131])

2. Stages to the routed database
================================

The flow's own figures of each stage, against run 16, which had the
same netlist (94,383 cells after synthesis in both) and floorplan:

.. table:: Stages of runs 16 and 19

   ============================ ========================= =========================
   Stage                        Run 16                    Run 19
   ============================ ========================= =========================
   Placement                    54% of the core           54%, 545 input buffers moved
                                                          to their pins, largest
                                                          legalization move 35.3 um
   Clock tree                   +2.30 / -0.59 ps,          -2.91 / -0.58 ps,
                                2,441 hold buffers        2,858 hold buffers, 25
                                                          flop nets split onto 46
                                                          leaf buffers
   Global route                 no overflow, setup        no overflow, setup
                                +25.0 ps, 2,790 hold      +25.0 ps, hold +10.0 ps,
                                buffers                   2,882 hold buffers
   Detailed route               48 min, 0 markers         39 min, 0 markers
   ============================ ========================= =========================

The tree stage's slack is setup and hold at the slow corner with the
flow's constraints and placement parasitics. After the tree, the
register clock pins' slew at the slow corner with placement parasitics
(``make clock-slew``, on a copy of the tree database) is at most
41.6 ps, on u_config.readback_slots[0].entry_q[68], with no pin over
60 ps. Run 16 read 102 ps there, and sign-off then read 146.5 ps at TT,
so the estimate is no bound on sign-off's figure.

.. table:: Markers after each iteration of the detailed route

   ========== ======== ========
   Iteration  Run 16   Run 19
   ========== ======== ========
   0          43,442   44,143
   1          6,207    6,089
   2          4,164    4,262
   3          266      159
   4 onward   44, 5,   16, 0
              2, 2, 0
   ========== ======== ========

The route took 39.2 min on 14 threads at a peak of 23.4 GB.

3. ECO stage
============

The ECO stage read sign-off's extraction of the routed database at both
corners. Its session's own figures, with the flow's constraints:

.. code-block:: text

   eco: before               setup  -10.71 ps on   1 endpoints, hold slow  -16.70 ps on   6, hold fast  -15.94 ps on 148
   eco: after setup repair   setup    9.46 ps on   0 endpoints, hold slow  -16.70 ps on   6, hold fast  -15.94 ps on 148
   eco: after hold repair    setup    9.46 ps on   0 endpoints, hold slow    1.93 ps on   0, hold fast    0.10 ps on   0
   eco: 224 new, resized or moved cells (0 moved)
   eco: full detailed route ended with 0 markers
   eco: after                setup    2.47 ps on   0 endpoints, hold slow    2.06 ps on   0, hold fast    0.14 ps on   0

Slew repair added 2 buffers, setup repair resized 2 cells, and hold
repair added 221 delay cells. The full detailed route went from 43,895
markers to 6,077, 4,124, 105, 6 and 0, and ended 43.2 min into the
session. The Vt step after it read the fast corner's hold at -3.06 ps
on the same extraction, where the ECO session had read +0.14 ps, and
swapped 23 cells to a slower Vt. The Vt script reads the extraction
once for both corners, while the ECO session reads it for each corner;
on run 16's final database the same difference was 0.16 ps. A fix
(read for each corner) was tried on run 16's database only and is not
in the flow that built run 19, so it is listed as open.

4. Sign-off
===========

The signoff run of ``make signoff`` ended in SIGNOFF FAIL on three
checks, each for a reason that the run itself could not mend: ir and
clocks passed every item but reported that nothing failed under their
pending rows of run 16, which must then be removed, and rebuilt found
the committed Liberty views to be run 16's. Every other check passed,
record among them (within 2% of run 16's figures).

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1390 s
           fail pending/*: nothing fails under the pending row mre:ir: remove the row
   FAIL  clocks       32 of 33 items passed, 2441 s
           fail pending/*: nothing fails under the pending row mre:clocks: remove the row
   SIGNOFF FAIL mre (not signed off): 27 passed; failed: ir, clocks, rebuilt; not applicable: frozen, antenna, levels, faults

The views of run 19 and the pending list without those rows were then
committed, and ``signoff run --record`` on the same database in a second
checkout wrote runs/signoff.csv (it ended in FAIL on the two pending
rows, which that checkout still held). With the record committed, the
release run, ``signoff run --release`` on the same database in a
checkout of 684530c, gave the verdict in section 6.

.. table:: Signoff figures of run 19 against run 16

   ============================ ======================== ========================
   Item                         Run 16                   Run 19
   ============================ ======================== ========================
   Setup, SS (func, capture,    +1.8 ps                  +2.5 ps
   mbist)
   Hold, FF                     +2.2 ps                  +1.2 ps
   Hold, TT / SS                +8.4 / +12.8 ps          +9.5 / +12.1 ps
   Clock slew at TT             146.5 ps on 52 pins      45.3 ps, none over 60 ps
   Port register skew, SS clk   not recorded here        29.7 ps (at most 50)
   Static IR, VDD               2.68% (18.8 mV)          1.28% (8.9 mV)
   Static IR, VSS               passed                   1.83% (12.8 mV)
   Power                        122.4 mW                 123.5 mW
   Slew, capacitance            pass                     pass, worst 292 ps
                                                         against 320 ps at SS
   Routing, DRC, LVS            pass                     pass
   ============================ ======================== ========================

The worst clock pin is u_config.readback_slots[0].entry_q[55] at
45.3 ps. The worst VDD node now lies in the payload low halves' channel
at (137.6, 152.0), away from the row ends, and the worst VSS node on
the supply pin of the descriptor register file at (6.3, 115.9).

5. The project's own checks
===========================

.. table:: Project checks on run 19's ECO database

   ======================= ===================================================
   Check                   Result
   ======================= ===================================================
   Final checks            PASS: 106,859 cells (97,523 logic, 5,403 hold,
                           3,933 clock), SLVT 5.9%, 56.2% with the macros
   IR report at 1.25x      PASS: VDD 10.7 mV (1.52%), VSS 11.4 mV (1.63%) at
                           101.0 mW (runs/ir_report_r19.txt)
   Scan flush, reset, TAP  PASS, 19,390 scan flops in 16 chains of 1,211
   and BIST                or 1,212, 4,098 bits flushed
   Abstract (check-lef)    PASS, 1,118 signal pins, 49 bumps on M9 pins
   Model (check-liberty)   PASS, largest difference 3.9 ps on clk ports
                           (egr_ready hold), 0.39% of the period; run 16
                           read 20.8 ps
   Failing cases           each damaged view failed its check
   ======================= ===================================================

The SS model's least budgeted slack is 84.6 ps of setup (egr_ready) and
59.1 ps of hold (ing_data[86]); the block with its derates reads 35.8
and 15.5 ps there.

6. Time and result
==================

``make signoff`` took 3 h 59 min: 1 h 44 min to the routed and
reported database (global route 33 min, detailed route 39 min on 14
threads), 51 min for the ECO stage with its full route, 12 min for the
views, 42 min for the signoff run on 8 jobs beside the record run on 6,
and 30 min for the final checks, the IR report, the project checks and
the view checks.

The release run, on 14 jobs in 27.5 min, ended as follows:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mre: 30 passed; not applicable: frozen, antenna, levels, faults

Run 19's database is released as 1.0 (doc/release_notes.rst).
