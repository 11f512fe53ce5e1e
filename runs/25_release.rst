..
   =====================================================================
   25_release.rst    Release run of 1.2
   =====================================================================

==============================================
Run 25: release run of 1.2
==============================================

1. Run
======

Run 25 is ``make signoff`` in a fresh clone of commit e0ad756, beside
the locked limits, in one go, with HOME unset. Against release 1.1's
run (run 22) its flow differs only in the scripts that the ECO stage
shares with the metal-only ECO (kept_wires.tcl, with the same result),
the ECO fallback's message, the shared steps of the spare check's
cases and the SLVT case, which skips the marked spare gates. It took
4 h 40 min on this machine: 1 h 53 min to the routed and reported base
database (global route 42 min, detailed route 44 min on 14 threads),
1 h 7 min for the ECO stage, then the views, the signoff run on 8 jobs
and the project's steps (44 min after the signoff run; the release
check of section 3 ran beside them from 22:08). The ECO stage's incremental route took
40.7 min against run 22's 29.5 min, because the trial metal-only route
and its signoff run (run 23) shared the machine from 19:22 to 20:35.

During the project checks, the clone's working tree stood for about a
minute (22:07) at commit 330ebb2, which holds the kept views, and was
then set back to e0ad756. The files that differ are the metal-only ECO's
scripts, its Makefile lines, documents, records and the manifest, none
of which a project check reads.

An earlier start of the same release run, from commit c207e70, was
stopped during its global route, when run 24 showed that the ECO
stage's change in that commit cost hold (runs/24_eco_rule_lifted.rst).

2. ECO stage
============

.. code-block:: text

   eco: after hold repair      setup slow    8.04 ps on   0, setup fast  161.80 ps on   0, hold slow    6.88 ps on   0, hold fast    3.00 ps on   0
   eco: edited database written         3.2 min
   eco: 65 nets with a split end on a pin and 154 nets with a non-default rule lose their wires
   eco: incremental route of 6046 nets, guides cleared on 101940 routed nets
   eco: incremental route ended with 0 markers
   eco: after incremental route setup slow    5.00 ps on   0, setup fast  161.80 ps on   0, hold slow    7.97 ps on   0, hold fast   -9.80 ps on  14
   eco: 26 cells swapped to a slower Vt, 0 swaps taken back for setup
   eco: Vt step after          setup slow    5.00 ps on   0, setup fast  161.80 ps on   0, hold slow    7.97 ps on   0, hold fast    1.58 ps on   0

Every figure equals run 22's, the fallback full route was not taken,
and the final GDS has run 22's SHA-256
(8717f8a6...de52158); the database file itself differs in its bytes.

.. table:: ECO stage and sign-off on the final database of run 25

   ================ ============= ============= ============= =============
   Figure           ECO session   After route   After Vt step Sign-off
   ================ ============= ============= ============= =============
   Setup, SS        +8.04 ps      +5.00 ps      +5.00 ps      +5.0 ps
   Setup, FF        +161.80 ps    +161.80 ps    +161.80 ps    +162.9 ps
   Hold, SS         +6.88 ps      +7.97 ps      +7.97 ps      +11.0 ps
   Hold, FF         +3.00 ps      -9.80 ps      +1.58 ps      +1.58 ps
   ================ ============= ============= ============= =============

3. Sign-off
===========

The signoff run of ``make signoff`` ended in SIGNOFF PASS: 30 checks
passed, and frozen, antenna, levels and faults had nothing to judge.
rebuilt passed against the committed views of run 22, which the run
built again with equal checksums, and record passed against the
committed record (runs/25_release_signoff.txt).

.. table:: Project steps of run 25

   ============== ======= ==================================================
   Step           Result  Note
   ============== ======= ==================================================
   final checks   pass    109,228 cells (97,549 logic, 5,696 hold, 3,908
                          clock, 2,075 spare), SLVT 5.8%, utilization 56.6%
   ir report      pass    hand-off VDD 1.55%, VSS 2.00% at 154.9 mW
   project checks pass    scan flush, reset on RTL and netlist, TAP and
                          BIST, and their cases, the SLVT case among them
                          (5 of 5 steps)
   view checks    pass    model against the block: input setup +39.1 to
                          +49.8 ps, output setup +2.3 to +10.9 ps; the LEF
                          and Liberty cases fail as they must
   spare check    pass    2,075 free spares, worst distance 27.5 um (and2);
                          its three failing cases fail as they must
   ============== ======= ==================================================

The port register skew of clk is 40.9 ps at SS in capture and shift
(at most 50 ps in capture), and 30.8 ps in func; the notes of release
1.1 gave the func figure alone.

After the run, its views were kept with the manifest naming run 25,
and ``signoff run --record --only placement,slack,power,routing``
wrote the record again; runs/signoff.csv came out unchanged, since
every figure equals run 22's. Then ``signoff run signoff/mre.toml --release`` on its ECO database, in a checkout of commit 330ebb2 with run 25's views, record and pending list, ended in SIGNOFF PASS: 30 checks passed, and frozen, antenna, levels and faults had nothing to judge (runs/25_release_check.txt). CI (``.ci/run`` with HOME unset, fresh clone of 330ebb2) passed 5 of 5 steps in 31 min.
