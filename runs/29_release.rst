..
   =====================================================================
   29_release.rst    Release run of 1.3.1
   =====================================================================

==============================================
Run 29: release run of 1.3.1
==============================================

1. Run
======

Run 29 is ``make signoff RUN=29`` in a fresh clone of commit b20ff3a,
beside the locked limits, in one go, with HOME unset, alone on the
machine. It built the base (variant ``eco``) from the checkout's own
RTL and scripts, checked its netlist and GDS against release 1.2's
checksums, made the root_mismatch change in a copy and on the base's
spares (variant ``root_mismatch``), and then judged both databases side
by side: the base with signoff/mre.toml against views_base/, the change
with signoff/mre_root_mismatch.toml against views/, each followed by
the project's steps. Both kept view folders had been written before the
run by the fixed-order view script from run 27's databases (commit
b20ff3a, runs/29_order_proof.txt). It took 4 h 47 min (15:28 to 20:14), under the 5.5 h bound:

.. table:: Stage times of run 29 beside run 27

   ==================================== ======== ========== ==========
   Stage                                Ended    Run 29     Run 27
   ==================================== ======== ========== ==========
   Synthesis                            15:31    3.0 min    3.7 min
   Floorplan and placement              15:45    13.8 min   13.2 min
   Clock tree                           15:48    3.9 min    4.0 min
   Global route                         16:28    39.3 min   39.7 min
   Detailed route (14 threads)          17:15    47.5 min   41.9 min
   Fill, report, GDS                    17:23    7.8 min    6.4 min
   ECO stage (route 39.8 and 30.5 min)  18:30    67 min     52 min
   Base check, change synthesis, edit   18:34    4 min      3 min
   Metal-only ECO (14 threads), GDS     18:55    21 min     16 min
   Both judgements side by side         20:14    80 min     56 min
                                                            (change
                                                            only)
   ==================================== ======== ========== ==========

The base took 3 h 02 min, against 2 h 41 min for run 27's. The
detailed route and the ECO stage's incremental route took 6 and 9 min
longer with the same markers and results, so the difference is the
machine's speed, not the work.

2. Base
=======

The ECO stage's lines equal run 27's: after hold repair setup +8.04 ps
at SS, incremental route of 6,046 nets with 0 markers, and the Vt
step's 26 swaps to hold +1.58 ps at FF.

.. code-block:: text

   eco: before                 setup slow   -5.66 ps on   2, setup fast  161.80 ps on   0, hold slow   -7.63 ps on   1, hold fast  -38.68 ps on 264
   eco: after hold repair      setup slow    8.04 ps on   0, setup fast  161.80 ps on   0, hold slow    6.88 ps on   0, hold fast    3.00 ps on   0
   eco: incremental route ended with 0 markers
   eco: Vt step after          setup slow    5.00 ps on   0, setup fast  161.80 ps on   0, hold slow    7.97 ps on   0, hold fast    1.58 ps on   0

``make change-base-check`` compared the base with release 1.2's
manifest:

.. code-block:: text

   6_final.v: OK
   6_final.gds: OK

3. Change
=========

The change's model tests passed (65), and the metal-only ECO gave run
27's figures:

.. code-block:: text

   metal eco: cells_added     0
   metal eco: spares_used     5 (spare_m27_aoi22_1, spare_m27_dff_1, spare_m27_inv_1, spare_m35_nand2_1, spare_m35_nor2_1)
   metal eco: nets_rerouted   67 (13 with changed pins, 54 with a split end on a pin, 0 others without wires, 0 others moved by the router)
   metal eco: wires_changed   41 nets with other geometry than at the start; rule lifted from 176 trunk nets, 0 of them with other geometry, 0 without their released wire
   metal eco: time            13.5 min

The change's GDS (dates zeroed) and netlist have release 1.3's SHA-256
(ce14bf45... and 6e650e3b..., views/manifest.toml).

4. Sign-off
===========

The two signoff runs ran side by side on 6 jobs each
(runs/29_release_signoff.txt). Both passed every check that had
something to judge, rebuilt among them, against views that the
fixed-order script had written from run 27's databases:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 3 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mre: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  frozen       5 of 5 items passed, 401 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mre_root_mismatch: 31 passed; not applicable: antenna, levels, faults

The base's run took 52 min and the change's 51 min. Every slack
figure of the base equals release 1.2's and every figure of the change
equals release 1.3's, so the record (runs/signoff.csv) holds and was
not written again:

.. table:: Slack of run 29 (worst of the four modes)

   ====== ============ ============ ============ ============
   Corner Setup, base  Setup, 1.3.1 Hold, base   Hold, 1.3.1
   ====== ============ ============ ============ ============
   SS     +4.998 ps    +4.998 ps    +11.000 ps   +11.096 ps
   TT     +120.702 ps  +121.481 ps  +8.236 ps    +8.300 ps
   FF     +162.910 ps  +161.800 ps  +1.582 ps    +1.653 ps
   ====== ============ ============ ============ ============

Power was 123.9 mW at TT for both, and static IR at the workload 1.83%
(VSS).

5. Project steps
================

Each judgement ran its seven steps, and all fourteen passed:

.. table:: Project steps of run 29

   ============== ============ ============ ====================================================
   Step           Base         Change       Note
   ============== ============ ============ ====================================================
   signoff run    pass         pass         section 4
   final checks   pass         pass         SLVT 5.8%
   project checks pass, 5 of 5 pass, 5 of 5 scan flush (16 chains, 4,098 bits), reset X on RTL
                                            and netlist, TAP and BIST, and their cases
   spare check    pass, 4 of 4 pass, 4 of 4 2,075 free in the base, 2,070 free and 5 used in
                                            the change, worst distance 27.5 um (and2)
   ir report      pass         pass         hand-off VDD 1.55%, VSS 2.00% at 154.9 mW
   ir cases       pass, 3 of 3 pass, 3 of 3 after the signoff run, on its power table
   view checks    pass, 4 of 4 pass, 4 of 4 model against the block +4.5 ps at most on clk
                                            ports (0.45%); views in the fixed order
   ============== ============ ============ ====================================================

The view order case of run 29 gave its models and abstract to the
case, as commit b20ff3a had it. On the same views, ``make
views-order`` of commit ccffb2f, which gives the CSV views to the case
too, passed afterwards (13 PASS lines for each folder, no FAIL).

6. Views
========

The views that run 29 built after its IR report step equal the kept
ones file by file, all 18 of each folder, the GDS, netlist and
parasitics among them. Only the manifests changed when they were kept
again (commit b2930ef: run 29, commit b20ff3a, and the databases'
SHA-256 112433e7... for the change and 578e4317... for the base). The
two new databases differ in their bytes from run 27's, so the fixed
order gave equal views on a third pair of databases of one layout.

7. Release checks
=================

``signoff run signoff/mre_root_mismatch.toml --release -j 4 --out
build/signoff/release_131`` and ``signoff run signoff/mre.toml --release
-j 4 --out build/signoff/release_131_base`` ran on run 29's
databases from 20:19, in the clone checked out at commit b2930ef (run
29's views, manifests, record and pending list), beside ``.ci/run`` of
the same commit (runs/29_release_check.txt):

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  frozen       5 of 5 items passed, 454 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mre_root_mismatch: 31 passed; not applicable: antenna, levels, faults
   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mre: 30 passed; not applicable: frozen, antenna, levels, faults

The change's check ended at 21:25 and the base's at 21:22. ``.ci/run``
in a fresh clone of b2930ef with an empty HOME passed 6 of 6 steps from
20:19 to 20:46.

8. Not run or open
==================

* The order script keeps Liberty attribute lines and the lines of a
  LEF pin outside its ports in place without reading them, so a
  malformed line there passes. It does not sort several ports of one
  LEF pin (the abstract has one port for each pin), orders only the
  first macro of a LEF, and keeps the writer's table template numbers
  (the models have one template today). A probe of the script found
  these; none changes the views of this layout.
* The tally of steps in ``make signoff`` and in ``make signoff-judged``
  is written twice (duplicates: D1, same shape, marked boilerplate).
