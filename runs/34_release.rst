..
   =====================================================================
   34_release.rst    Release run of 1.4, failed
   =====================================================================

==================================
Run 34: release run of 1.4, failed
==================================

1. Run
======

Run 34 is ``make signoff RUN=34`` in a fresh clone of commit 3101054,
beside the locked limits, in one go, with HOME unset, from 12:03 to
15:48 (3 h 45 min), and it ended with 6 of its 7 steps passing
(runs/34_signoff.txt). A CI
run of the same commit ran beside its first stages (12:04 to 12:29, 5
of 5 steps passed), and run 33's judgement of slack and clocks ran
until 12:39. Run 35, an ECO stage in another clone, started at 15:20
during its last steps.

The base's DEF and netlist equal run 30's (the databases differ in
their bytes only). The ECO stage's lines equal run 33's line for line,
and its final netlist, DEF and GDS equal run 33's. The detailed route
of the ECO stage took 25.7 min.

2. Sign-off
===========

The signoff run on 8 jobs took 39 min and ended in SIGNOFF FAIL on two
checks, with 28 passing:

.. code-block:: text

   FAIL  rebuilt      8 of 11 items passed, 2 s
           fail views/mre_FF.lib: 256 entries differ from build/views/mre_FF.lib: mre/egr_ready/timing/rise_constraint/values (-4.46808 against -5.03911), ...
           fail views/mre_SS.lib: 257 entries differ from build/views/mre_SS.lib: ...
           fail views/mre_TT.lib: 254 entries differ from build/views/mre_TT.lib: ...
   FAIL  electrical   21 of 25 items passed, 721 s
           fail slew/func/SS: 8 pins over; worst scan_out_gate_12/A 0.3711 ns (at most 0.32), u_header.parse_bytes[142]$_DFF_P_/SI 0.3503 ns (at most 0.32)
           (the same in shift, capture and mbist)
   PASS  slack        84 of 84 items passed, 726 s
   PASS  clocks       32 of 32 items passed, 2335 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL mre (not signed off): 28 passed; failed: electrical, rebuilt; not applicable: frozen, antenna, levels, faults

rebuilt: the views kept in commit 3101054 were written from the base
database, not from the ECO stage's. ``make views RUN=32`` in run 33's
clone was given no ``VARIANT=eco``, so VIEWS_FROM took the base's
results folder. Their manifest names the base's netlist (SHA-256
fe3f8199...), and run 34's views name the ECO stage's (5a1fc1c6...),
which run 33's database shares. The abstract, the SDC files and the
CSV views passed; they do not depend on the variant.

electrical: the eight pins over the 320 ps slew limit at SS lie on the
two new links of scan chain 12 (runs/32_scan_ends.rst, section 2). The
QN net of u_header.parse_bytes[142] now also reaches scan_out_gate_12,
111 um west, and that of u_header.entry[5].port_q[7] reaches the SI
pin of parse_bytes[142]. Both are driven by SDFHx1 outputs. The ECO
stage reads sign-off's extraction, in which a pin newly joined to an
extracted net has no wire, so its slew repair did not see either link
(EST-0027: wire load models). Runs 32 and 33 were judged for slack and
clocks only, and missed this. Commit c135353 puts a BUFx4f beside the
driver of any new scan link that reaches over 20 um; run 35 makes the
ECO stage again with it.

Setup is +9.1 ps at SS and hold +2.1 ps at FF, the port register skew
29.6 ps at SS (capture mode included) and the clock slew 43.0 ps at
TT, as in run 33. Power is 123.08 mW, the IR drop at the workload
1.82%, the cell area 16,026.9 um2 and the wire 936,892 um.

3. Project steps
================

.. table:: Project steps of run 34

   ============== ============ =====================================================
   Step           Result       Note
   ============== ============ =====================================================
   final checks   pass         108,373 cells (96,756 logic, 5,610 hold, 3,932
                               clock, 2,075 spare); SLVT 4.8%; utilization 56.5%
   project checks pass, 5 of 5 scan flush, reset X on RTL and netlist, TAP and
                               BIST bench, and their cases
   spare check    pass         2,075 free in 83 modules, worst 27.8 um (and2)
   ir report      pass         hand-off VDD 1.52%, VSS 1.99%
   ir cases       pass, 3 of 3 after the signoff run
   view checks    pass, 4 of 4 model against the block +4.7 ps at most on clk
                               ports (0.47%), checked on run 34's own views
   ============== ============ =====================================================

4. Not run or open
==================

* Release 1.4 is not released. The next release run needs run 35's
  layout, its views made with ``VARIANT=eco``, and a fresh clone.
* ``make views`` takes the base's database unless VARIANT or
  VIEWS_FROM is given, and ``make views-keep`` keeps whatever views
  were built. Nothing checks that kept views come from the variant that
  signoff/mre.toml judges; only rebuilt found it, in the release run.
