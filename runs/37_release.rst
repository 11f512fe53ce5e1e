..
   =====================================================================
   37_release.rst    Release run of 1.4
   =====================================================================

==========================
Run 37: release run of 1.4
==========================

1. Run
======

Run 37 is ``make signoff RUN=37`` in a fresh clone of commit 6092d1a,
beside the locked limits, in one go, with HOME unset, from 18:25 to
21:27 (3 h 02 min). It ended with 7 of its 7 steps passing and the
signoff run in SIGNOFF PASS (runs/37_signoff.txt). A CI run of commit
d1baf8f (``.ci/run`` with HOME empty, in a fresh clone) ran beside its
first stages, from 18:49 to 19:08, and passed 5 of 5 steps.

The base's netlist, DEF and GDS equal run 30's, byte for byte. The ECO
stage's lines equal run 36's, with the 28 nets whose wires cross a
changed cell, and its final netlist and GDS equal run 36's. Its
incremental route ended with no marker.

2. Sign-off
===========

The signoff run on 8 jobs took 33 min and passed 30 checks; frozen,
antenna, levels and faults had nothing to judge:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  electrical   25 of 25 items passed, 604 s
   PASS  slack        84 of 84 items passed, 607 s
   PASS  routing      6 of 6 items passed, 1531 s
   PASS  drc          3 of 3 items passed, 1580 s
   PASS  clocks       32 of 32 items passed, 1961 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... cell_area_um2=16027 wire_length_um=9.3692e+05 power_mw=123.08 period_ns=1 setup_slack_ns=0.009275 hold_slack_ns=0.002082 ...
   SIGNOFF PASS mre: 30 passed; not applicable: frozen, antenna, levels, faults

Setup is +9.3 ps at SS and hold +2.1 ps at FF. The worst slew at SS is
298.8 ps against 320, on the SI pin of u_header.parse_done_cursor[2];
chain 12's two buffered links are no longer among the worst. The port
register skew of clk is 29.7 ps at SS in func and capture (at most
50 ps) and 39.6 ps in shift (at most 500 ps), and the clock slew at TT
43.1 ps. Power is 123.08 mW, the IR drop at the workload 1.82% (VSS,
over u_admit.descriptors), the cell area 16,027 um2 and the wire
936,918 um. The record check passed against runs/signoff.csv as it
stood, with run 31's figures.

3. Project steps
================

.. table:: Project steps of run 37

   ============== ============ =====================================================
   Step           Result       Note
   ============== ============ =====================================================
   final checks   pass         108,375 cells (96,758 logic, 5,610 hold, 3,932
                               clock, 2,075 spare); SLVT 4.8%; utilization 56.5%
   project checks pass, 5 of 5 scan flush of 16 chains, reset X on RTL and
                               netlist, TAP and BIST bench, and their cases
   spare check    pass         2,075 free in 83 modules, worst 27.8 um (and2)
   ir report      pass         hand-off VDD 1.51%, VSS 1.99%
   ir cases       pass, 3 of 3 after the signoff run
   view checks    pass, 4 of 4 model against the block +4.7 ps at most on clk
                               ports (0.47%), on run 37's own views
   ============== ============ =====================================================

4. After the run
================

Run 37's views, with its IR report and picture, were kept with the
manifest naming run 37 (``make views-keep``; the abstract, models, SDC
files and CSV views equal run 36's, which commit 6092d1a held). The
record was written again from its database (``signoff run --record
--only placement,slack,power,routing``, then ``--only
size,constrained`` for the synthesized cell count and the timed
endpoints, which run 31's record still held from an older netlist):
runs/signoff.csv now holds run 37's figures.

5. Release check
================

``signoff run signoff/mre.toml --release -j 12 -D variant=eco`` on run
37's ECO database, in its clone checked out at f0803d9 (tag v1.4) with
run 37's views and record, ran from 22:24 to 22:46 and ended in SIGNOFF
PASS: 30 checks passed, rebuilt and record among them, and frozen,
antenna, levels and faults had nothing to judge
(runs/37_release_check.txt).
