..
   =====================================================================
   27_release.rst    Release run of 1.3
   =====================================================================

==============================================
Run 27: release run of 1.3
==============================================

1. Run
======

Run 27 is ``make signoff RUN=27`` in a fresh clone of commit e829cf2,
beside the locked limits, in one go, with HOME unset, alone on the
machine. It built the base (variant ``eco``) from the checkout's own
RTL and scripts as release 1.2 did, checked its netlist and GDS against
release 1.2's checksums, made the root_mismatch change in a copy and on
the base's spares (variant ``root_mismatch``), and judged that database
with signoff/mre_root_mismatch.toml and the project's steps. It took
3 h 51 min (05:42 to 09:33):

.. table:: Stage times of run 27

   ==================================== ============ ==========
   Stage                                Ended        Time
   ==================================== ============ ==========
   Synthesis                            05:46        3.7 min
   Floorplan and placement              05:59        13.2 min
   Clock tree                           06:03        4.0 min
   Global route                         06:43        39.7 min
   Detailed route (14 threads)          07:25        41.9 min
   Fill, report, GDS                    07:31        6.4 min
   ECO stage (route 30.5 min)           08:23        52 min
   Base check, change synthesis, edit   08:26        3 min
   Metal-only ECO (14 threads)          08:37        11.0 min
   Views, signoff run (8 jobs) and the  09:33        56 min
   project steps
   ==================================== ============ ==========

The base took 2 h 41 min, against 2 h 21 min for run 26's base; global
and detailed route took 9 and 3 min longer. The run ended with ``4
passed, 2 failed``: the signoff run failed rebuilt alone, and the
project checks failed on one case that found no file (sections 4 and
5).

2. Base
=======

The ECO stage's lines equal run 25's: after hold repair setup +8.04 ps
at SS, incremental route of 6,046 nets with 0 markers, and the Vt
step's 26 swaps to hold +1.58 ps at FF. ``make change-base-check``
compared the base with release 1.2's manifest:

.. code-block:: text

   6_final.v: OK
   6_final.gds: OK

3. Change
=========

``make change-synth`` and ``make change-metal`` gave run 26's figures:

.. code-block:: text

   metal eco: detailed route ended with 0 markers, at most 8 iterations
   metal eco: cells_added     0
   metal eco: spares_used     5 (spare_m27_aoi22_1, spare_m27_dff_1, spare_m27_inv_1, spare_m35_nand2_1, spare_m35_nor2_1)
   metal eco: nets_rerouted   67 (13 with changed pins, 54 with a split end on a pin, 0 others without wires, 0 others moved by the router)
   metal eco: wires_changed   41 nets with other geometry than at the start
   metal eco: time            11.0 min

The GDS (dates zeroed) and the netlist have run 26's SHA-256 (ce14bf45...
and 6e650e3b...), so runs/metal_eco_root_mismatch.png, drawn from run
26's GDS, shows run 27's change too.

4. Sign-off
===========

The signoff run of ``make signoff`` (runs/27_release_signoff.txt) passed
30 checks, had nothing to judge for antenna, levels and faults, and
failed rebuilt:

.. code-block:: text

   FAIL  rebuilt      8 of 11 items passed, 1 s
           fail views/mre_FF.lib: 4 entries differ from build/views/mre_FF.lib:
           mre/trst_n/timing/timing_type (setup_falling against setup_rising), ...

In each of the three Liberty models the two setup arcs of trst_n stand
in the other order than in run 26's kept views, with the same values.
No other entry differs, and the abstract, SDC and CSV views are equal.
The view script writes the arcs in the order that the timing model
writer gives, which changed between run 26 and run 27 on databases
with the same GDS and netlist; the script does not sort them.

record passed: all 21 figures equal the rows of run 26 in
runs/signoff.csv. frozen passed with placement, base_layers,
clock_tree, pins and outline unchanged, cells_added, cells_removed,
cells_resized and cells_moved 0, and nets_rerouted 41 (goal at most
80). equiv proved 19,467 of 19,467 registers against the patched
reference, and rtl 19,610 of 19,633 next states against the patched
RTL, the other 23 on 64 random runs. Coverage was 99.2% of lines and
98.5% of branches, mutants 29 of 30 (20 of 20 in control).

.. table:: Slack of run 27 (worst of the four modes) beside release 1.2

   ====== ============ ============ ============ ============
   Corner Setup, 1.2   Setup, 1.3   Hold, 1.2    Hold, 1.3
   ====== ============ ============ ============ ============
   SS     +4.998 ps    +4.998 ps    +11.000 ps   +11.096 ps
   TT     +120.702 ps  +121.481 ps  +8.236 ps    +8.300 ps
   FF     +162.910 ps  +161.800 ps  +1.582 ps    +1.653 ps
   ====== ============ ============ ============ ============

The 24 setup and hold reports of the slack check (four modes, three
corners) are byte for byte those of run 26, so run 26's search of their
paths holds: no net that the change routed again lies on a reported
path.

5. Project steps
================

.. table:: Project steps of run 27

   ============== ======= ==================================================
   Step           Result  Note
   ============== ======= ==================================================
   final checks   pass    109,228 cells (97,549 logic, 5,696 hold, 3,908
                          clock, 2,075 spare), SLVT 5.8%, utilization 56.6%
   spare check    pass    5 used spares listed by name, 2,070 free, worst
                          distance 27.5 um (and2); no spare pin on the 2,397
                          clock or 19,868 scan nets; the three failing cases
                          fail as they must
   project checks fail    scan flush (16 chains, 4,098 bits), reset X on RTL
                          and netlist, TAP and BIST passed; the project
                          cases stopped at the first IR case, which found
                          no power table (see below)
   ir report      pass    hand-off VDD 1.55%, VSS 2.00% at 154.9 mW
   view checks    pass    3 of 3; model against the block +4.5 ps at most
                          on clk ports (0.45% of the period)
   ============== ======= ==================================================

The project cases ran the IR report's cases, which read the power table
of the signoff run beside them. In run 25 and run 26 the power check had
written it before the cases reached them; in run 27 the first IR case
came first:

.. code-block:: text

   FAIL ir case: build/signoff/mre_root_mismatch/power/instances.tsv missing

The scan, reset, BIST and SLVT cases before it passed, and the two other
IR cases did not run. Commit f86b622 moves the three IR cases into
``make ir-cases``, which ``make signoff`` runs after the signoff run,
beside the IR report. In the same clone, at commit b7e932d, ``make
ir-cases`` on run 27's database and power table gave:

.. code-block:: text

   PASS ir case: the IR report fails at ten times the power in both countings
   PASS ir bump case: the IR report fails without the eastern VDD bumps in both countings
   PASS ir macro case: the IR report refuses a table without a macro

6. Release check
================

Run 27's views were kept with their manifest (run 27, commit e829cf2,
database SHA-256
3cf9be1855178352b316dc3bb9c94cf01735347d225d812c2c68489f5cf120ab) in
commit b7e932d. In the clone, checked out at b7e932d, on the same
database, ``signoff run signoff/mre_root_mismatch.toml --release -j 6
--out build/signoff/release_13`` gave:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 325 s
   PASS  frozen       5 of 5 items passed, 393 s
   PASS  slack        84 of 84 items passed, 947 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mre_root_mismatch: 31 passed; not applicable: antenna, levels, faults

It took 44 min on 6 jobs, beside the base's judgement. Its output is
runs/27_release_check.txt. The record check compared run 26's rows of
runs/signoff.csv, which equal run 27's figures, so the record was not
written again.

7. The base with its own configuration
======================================

``make signoff-base RUN=27 SIGNOFF_JOBS=5`` (commit f86b622 and later)
judged run 27's base database with signoff/mre.toml in folders of its
own, and compared its views with release 1.2's views taken from commit
4644352. It ran in the same clone at commit b7e932d, beside the
release check, and beside run 28 until 09:49:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 3 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mre: 30 passed; not applicable: frozen, antenna, levels, faults
   ...
   7 passed, 0 failed

It took 69 min (09:35 to 10:44). rebuilt passed: the base's views equal
release 1.2's, and record passed against release 1.2's rows. Setup was
+4.998 ps and hold +1.582 ps, as in release 1.2. The steps beside and
after it passed too: final checks (SLVT 5.8%), project checks (5 of
5), spare check (2,075 free), IR report (hand-off VDD 1.55%, VSS
2.00%), the three IR cases after the signoff run, and the view checks
(3 of 3).

8. Not run or open
==================

* ``make signoff`` did not end with every step passing in one go: the
  rebuilt failure and the IR case above. Run 28, ``make signoff`` in a
  fresh clone of commit f86b622 with the IR cases moved, was started at
  09:10 and stopped in its global route at 09:49, because its detailed
  route (about 22 GB) would have shared the machine's 47 GB with the
  release check and the base's judgement (10 to 12 GB each). The new
  order has run in ``make signoff-base`` (section 7), whose steps are
  those of ``make signoff`` after the change is made, and as the
  separate ``make ir-cases`` above, but not in one ``make signoff``.
* The view script does not write the Liberty arcs in a fixed order, so
  a rebuild of equal views can fail rebuilt on order alone.
* The base's judgement with signoff/mre.toml is not part of ``make
  signoff``; it ran after it, as ``make signoff-base`` in the same
  clone, on the same database.
