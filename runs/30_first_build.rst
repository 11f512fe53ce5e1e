..
   =====================================================================
   30_first_build.rst    First build of release 1.4's layout
   =====================================================================

==============================================
Run 30: first build of release 1.4's layout
==============================================

1. Run
======

Run 30 is ``make signoff RUN=30`` in a fresh clone of commit 0b236c8,
beside the locked limits, in one go, with HOME unset. It is the first
layout built from RTL that holds the root_mismatch change of release
1.3 and the mend of the BIST request across a core reset, with the
flow scripts of release 1.3.1's base. ``.ci/run`` of commit dcdc775
(the same RTL with the new testbench case and documents) ran beside it
from 03:54 to 04:18, and passed 5 of 5 steps.

.. table:: Stage times of run 30

   ==================================== ======== ==========
   Stage                                Ended    Time
   ==================================== ======== ==========
   Synthesis                            03:41    3.2 min
   Floorplan and placement              03:56    14 min
   Clock tree                           03:59    3.8 min
   Global route                         04:37    37.6 min
   Detailed route (14 threads)          05:21    44.0 min
   Fill, report, GDS                    05:28    6.6 min
   ECO stage (route 38.0 min)           06:34    65 min
   ==================================== ======== ==========

The base took 1 h 51 min to its GDS, against 3 h 02 min for run 29's
base on a slower machine.

2. Base
=======

The global route had no overflow, and its repair ended at +25.1 ps of
setup at SS against its 25 ps margin, with 831 hold buffers. The
detailed route ended with 0 markers after 44 min.

3. ECO stage and its miss
=========================

.. code-block:: text

   eco: before                 setup slow   -2.19 ps on   1, setup fast  156.35 ps on   0, hold slow   -3.35 ps on   3, hold fast   -4.00 ps on  22
   eco: after hold repair      setup slow    9.59 ps on   0, setup fast  156.35 ps on   0, hold slow    7.04 ps on   0, hold fast    3.04 ps on   0
   eco: 66 nets with a split end on a pin and 169 nets with a non-default rule lose their wires
   eco: incremental route ended with 0 markers
   eco: after incremental route setup slow   -6.64 ps on   2, setup fast  157.24 ps on   0, hold slow    6.81 ps on   0, hold fast   -1.81 ps on   1
   eco: hold round 2, 1 hold endpoints under 2 ps, 0 swaps
   eco: Vt step after          setup slow    8.99 ps on   0, setup fast  157.24 ps on   0, hold slow    6.81 ps on   0, hold fast   -1.81 ps on   1

The Vt step mended setup with 24 swaps, and left one hold path at
-1.81 ps at FF: scan_in[2] into the SI pin of
u_config.readback_slots[3].entry_q[6], the first flop of scan chain 2,
behind the hold buffer that the earlier stages had put on it:

.. code-block:: text

   199.78   input external delay (reference pin's clock arrival)
   212.61 v scan_in[2] (in)
   241.09 v hold20897/Y (BUFx2_ASAP7_75t_R)
   249.68 v u_config.readback_slots[3].entry_q[6]$_DFF_P_/SI
   237.00 ^ .../CLK, behind the gate of readback_slots[3] and three levels of its branch
   251.49   data required time (uncertainty 8.00, hold 6.49)
    -1.81   slack (VIOLATED)

The incremental route took its wires from the 169 trunk nets with a
non-default rule, as every ECO route of this flow does, and the
capture clock of the path moved, so that the path lost 4.85 ps from
its +3.04 ps after hold repair. The Vt step mends such losses on flop
paths by swapping the launching flop or the last driver to a slower
Vt. This path starts at a port, and its last driver is already RVT, so
no swap was left. Of the 51 port paths with less than 15 ps of hold at
FF after the run, 42 start at ing_data, 6 at scan_in and 3 at tms.

The fix (commit 89a24b2) gives paths from the input ports 10 ps more
hold margin in the ECO stage's hold repair, by a lower minimum input
delay for that repair alone, so that they start the route at 13 ps or
more. Earlier ECO routes took up to 12.8 ps from flop paths (runs 22 to
29). Run 31 is the ECO stage with that fix on run 30's base database.

4. Sign-off
===========

The judgement of run 30 started at 06:34 with its views, and its
signoff run was stopped at 06:55, after 12 checks, when the ECO stage
of run 31 needed the memory (40 of 47 GB in use). Those checks gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  rebuilt      8 of 11 items passed, 1 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  design       14 of 14 items passed, 69 s
   ERROR coverage     1 of 2 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  grid         7 of 7 items passed, 192 s
   FAIL  bench        15 of 16 items passed, 202 s
   PASS  crossings    12 of 12 items passed, 208 s
   ERROR mutants      0 of 1 items passed, 486 s

rebuilt failed on the three Liberty models alone, because views/ held
release 1.3.1's views, of another layout; the abstract, SDC and CSV
views were equal. The bench, coverage and mutants failed on the bist
run, because commit 0b236c8 has the mended RTL with the testbench of
release 1.3.1: its seventh phase put trst_n three tck edges after the
request, which with the earlier update edge lands after the March has
begun (``ing_credit_init did not reach 0``). The testbench of commit
e19bd64 places that trst_n six cycles after ing_credit_init rises, and
passes. equiv passed against the flow's own synthesis of the whole
RTL, with no spliced reference. The project's steps did not run.
