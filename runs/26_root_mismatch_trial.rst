..
   =====================================================================
   26_root_mismatch_trial.rst    Trial of the root_mismatch change
   =====================================================================

=======================================================
Run 26: trial of the root_mismatch change on 1.2's base
=======================================================

1. Run
======

Run 26 tries the root_mismatch change of release 1.3 (Rennes-MRE block
specification, section 8.7) on a base built once, before any release
run. It was made on a machine whose build cache was empty, so the base
was built again first.

The base came from a fresh clone of commit 4644352 (release 1.2), with
HOME unset, by ``make VARIANT=eco build/flow/results/asap7/mre/eco/6_final.odb``,
which is the part of ``make signoff`` that builds the layout. It took
2 h 21 min (00:26 to 02:47), with the testbench runs of the change and
a coverage and mutant run of the patched copy beside it for part of
the time. The change itself ran in the working tree from commit
9446850 with the Makefile and configuration edits that this record
describes, on that base's ECO database copied into the tree's build.

.. table:: Stage times of the base

   ================================== ==========
   Stage                              Time
   ================================== ==========
   Synthesis                          2.4 min
   Floorplan and placement            about 10 min
   Clock tree                         2.9 min
   Global route                       30.9 min
   Detailed route (14 threads)        38.9 min
   Fill, report, GDS                  5.6 min
   ECO stage, incremental route       52 min
   ================================== ==========

``make change-base-check`` compared the base's final netlist and GDS
(dates zeroed) with the checksums of release 1.2's manifest:

.. code-block:: text

   6_final.v: OK
   6_final.gds: OK

2. Patch and edit
=================

``make change-copy`` applied the walker, model and testbench patches to
a copy under build/eco/root_mismatch and made the cases again from the
patched model. ``make change-synth`` synthesized the patched RTL with
the flow's synthesis (2.2 min). Its cones of the changed registers,
against the base's:

.. table:: Synthesized cones (patched RTL against the base)

   ================================= ============================================ ============================================
   Register                          Base                                         Patched RTL
   ================================= ============================================ ============================================
   event_root_mismatch, next state   OA21 of the leg compare and ending           AND4 of the leg compare, ending, no walk
                                                                                  error and the inverted per-walk bit
   uncorrectable_seen_q, next state  (none)                                       OA21 of (bit or uncorrectable set) and
                                                                                  not walk_start
   event_walk_error, next state      AND2 of ending and walk error                unchanged
   event_ecc_uncorrectable           AND3 of the check error and not parity       unchanged
   ================================= ============================================ ============================================

The edit file (eco/root_mismatch/edits.tcl) takes the next state of
event_root_mismatch, event_walk_error and event_ecc_uncorrectable from
the nets on their D pins, and walk_start from pin B of _139051_, where
it loads root_legs_q[0]. Five spares carry the logic:

.. table:: Spares used

   ================== ======== ================================================================
   Spare              Cell     Connections
   ================== ======== ================================================================
   spare_m27_dff_1    DFFHQNx1 D u_walker.uncorrectable_seen_next, QN
                               u_walker.uncorrectable_seen_n
   spare_m27_inv_1    INVx2    A _027082_ (uncorrectable next state), Y
                               u_walker.uncorrectable_set_n
   spare_m27_aoi22_1  AOI22x1  A1 seen_n, A2 set_n, B1 net11345 (walk_start), B2
                               spare_m27_one, Y u_walker.uncorrectable_seen_next
   spare_m35_nand2_1  NAND2x1  A _027097_ (root_mismatch next state of 1.2), B seen_n,
                               Y u_walker.root_mismatch_keep_n
   spare_m35_nor2_1   NOR2x1   A keep_n, B _027101_ (walk_error next state), Y
                               u_walker.root_mismatch_next, to the D pin of
                               event_root_mismatch
   ================== ======== ================================================================

spare_m35 (12 um from event_root_mismatch) was the nearest module to the
event registers and spare_m27 (about 7 um from event_ecc_uncorrectable)
the next. On the clock tree database with placement parasitics, the
first choice, all five from spare_m35, gave hold at FF of +20.7 ps at
the new flop and +13.4 ps at event_root_mismatch, since spare_m35's
flops are clocked 6 ps earlier than the event register. The flop, the
inverter and the AOI22 from spare_m27 gave +36.6 and +29.3 ps, and the
edit file was written so. No spare buffer or inverter pair was needed
for hold.

``make change-edit-check`` applied the edit file to a copy of the base
with no route, and the spare check passed on it: 5 used, 2,070 free,
every kind with a free spare, worst reach 27.5 um (and2), no spare pin
on the 2,397 clock or 19,868 scan nets.

3. Metal-only ECO
=================

``make change-metal`` (14 threads) routed the change in 10.7 min:

.. code-block:: text

   metal eco: after the edit: cells_added 0, cells_removed 0, cells_changed 0
   metal eco: 13 nets with changed pins, 54 nets without wires
   metal eco: detailed route ended with 0 markers, at most 8 iterations
   metal eco: rule put back on 176 trunk nets, and 0 of them keep the router's wire
   metal eco: nets_rerouted   67 (13 with changed pins, 54 with a split end on a pin, ...)
   metal eco: wires_changed   41 nets with other geometry than at the start

A second ``make metal-eco`` of the same edit file on the same base, in
a variant of its own (``rm_repeat``), gave a GDS and a netlist with the
same SHA-256 as the first, so the route repeats exactly at 14 threads.

The GDS differs from the base's in the window of
runs/metal_eco_root_mismatch.png (``make eco-picture VARIANT=root_mismatch
WINDOW=40,66,80,98``) on M1 to M5 only.

4. Sign-off
===========

The first signoff run of signoff/mre_root_mismatch.toml (``make
signoff-judged``, 8 jobs, with --record) had files.synth set to the
flow's synthesis of the patched RTL. It failed two checks:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 279 s
           error registers: 3 of 19467 registers' next states are undecided:
           u_config.cfg_wdata[63], u_walker.error_check_q, u_walker.syndrome_q[0]
   FAIL  rebuilt      8 of 11 items passed, 2 s

The rebuilt check compares the views kept in views/ (release 1.2's)
with the change's, and fails as the design review's R23 expects of the
first run of a release. The three undecided registers are parity and
syndrome trees that the new synthesis built with other XOR groupings
than the base's, although their RTL did not change. A synthesis of the
released RTL from the same copy folder gave the base's netlist exactly,
and moving the new walker logic to the end of the module changed the
trees again, so the grouping follows the change's gates in the whole
netlist. The equivalence check stops at a fixed 50,000 conflicts, which
--patience does not raise (a run with patience 40 left the same three).
On the check's own miter (equiv/abc.aig), yosys-abc with &fraig -C
1000000 and &sat -C 2000000 proved all three in 7 min; that is this
run's own check and is not part of the flow.

The reference was therefore made as the closing notes of signoff
describe for a functional ECO: eco/patch_netlist.py copies the cones of
the two changed registers (eco/root_mismatch/registers.txt) from the
patched synthesis into the base's synthesized netlist and removes the
old cone's dead cells (66 cells copied, 10 removed). ``make
change-synth`` now writes it as build/eco/root_mismatch/mre_synth.v,
which is files.synth. equiv then passed in 52 s. With the released
netlist given as the patched one, so that the reference keeps the old
root_mismatch cone, equiv failed as it must:

.. code-block:: text

   fail registers: 1 of 19466 registers' next states differ from the
   synthesised netlist: u_walker.event_root_mismatch
   note: 1 registers of the final netlist have no partner: spare_m27_dff_1

The rtl check compares the layout with the patched RTL itself and
passed in both runs (19,610 of 19,633 next states proved, the other 23
in the cursor unit on 64 random runs, as for the base).

The second signoff run, with the new reference (``signoff run
signoff/mre_root_mismatch.toml -j 10 --record --out
build/signoff/rm-trial2``), gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 240 s
   PASS  frozen       5 of 5 items passed, 369 s
   PASS  slack        84 of 84 items passed, 824 s
   PASS  mutants      2 of 2 items passed, 916 s
   PASS  drc          3 of 3 items passed, 1326 s
   PASS  rtl          7 of 7 items passed, 1482 s
   PASS  routing      6 of 6 items passed, 1881 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL mre_root_mismatch (not signed off): 29 passed; failed: rebuilt;
   not applicable: antenna, levels, faults, record

Every check but rebuilt passed, in 31 min on 10 jobs: lock, design,
bench, coverage (99.2% of lines, 98.5% of branches), mutants (29 of 30,
20 of 20 in control), gatesim, size (98,969 synthesized cells),
structure, crossings, frozen, placement, macros, grid, routing, power
(123.9 mW), ir (1.83%), drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions and goals. The frozen check
found no change of placement, base layers, clock tree, pins or outline,
with cells_added, cells_removed, cells_resized and cells_moved 0 and
nets_rerouted 41. Its output is in runs/26_root_mismatch_signoff.txt.

Slack per corner, the worst over the four modes, against the base's
database judged by signoff/mre.toml (``--only parasitics,slack -D
variant=eco`` on the same base):

.. table:: Slack of the change against the base

   ====== ============ ============ ============ ============
   Corner Setup, base  Setup, 1.3   Hold, base   Hold, 1.3
   ====== ============ ============ ============ ============
   SS     +4.998 ps    +4.998 ps    +11.000 ps   +11.096 ps
   TT     +120.702 ps  +121.481 ps  +8.236 ps    +8.300 ps
   FF     +162.910 ps  +161.800 ps  +1.582 ps    +1.653 ps
   ====== ============ ============ ============ ============

No rerouted net lies on a reported path. The 42 nets whose DEF entry
differs from the base's were looked up on every path of the setup and
hold reports of the four modes at the three corners (timing/MODE/CORNER,
10 to 15 paths each): 5,492 of the 5,898 steps along those paths were
matched to a net of the DEF, and none of them to a changed net. With the
flow's constraints and sign-off's extraction, the new flop's D pin has
+35.1 ps of hold at FF and +243.0 ps of setup at SS, and the D pin of
event_root_mismatch +32.1 and +208.4 ps.

5. Project checks
=================

On the changed database (``make signoff-judged``, the steps beside and
after the first signoff run):

.. table:: Project checks of run 26

   ============== ====== ===============================================================
   Step           Result Figures
   ============== ====== ===============================================================
   final-checks   pass   SLVT share 5.8%
   spare-check    pass   4 of 4; 5 spares used, listed by name; worst reach 27.5 um
   project-checks pass   5 of 5: scan flush, reset X on RTL and netlist, TAP and BIST on
                         the netlist, and their cases
   ir-report      pass   hand-off VDD 1.55%, VSS 2.00% at 154.9 mW, as release 1.2
   check-views    fail   /parasitics/SS.spef: the signoff folder was set after the rule
                         that reads it; with that fixed, 3 of 3 passed
   ============== ====== ===============================================================

The scan flush traced the same 16 chains as for the base. The spare
flop is on none of them, and no scan check reaches it.

6. Views
========

The views were written again from the changed database in a clean
checkout of commit ab963f9 (``make views VARIANT=root_mismatch
RUN=26``, then ``make ir-report``) and kept in views/ with their
manifest, which names run 26 (database SHA-256
f95d6795953935cd0fc98f2ecadac83e4b7f8a1cc675a61f64cb267d2f4b0408). The
abstract and the pin order equal release 1.2's. In each of the three
Liberty models 31 entries differ from release 1.2's by more than the
rebuilt check allows: the two setup arcs of trst_n are listed in the
other order, and the capacitance of ports on or beside nets that were routed again
moved (egr_data[361] from 0.3498 to 0.3555 fF).
The GDS (dates zeroed) has SHA-256
ce14bf45124f9b1c19510af9f333035785b7c95e0b4ed7e7438b91c5b7177598 and
the netlist 6e650e3bb1546f094435030b7f038436a230a36e0d55a693e3a45872a80aadba.
With these views kept, the rebuilt check passed (11 of 11).

7. Open
=======

* The release run of 1.3 (``make signoff`` in a fresh clone, in one go)
  has not been made.
