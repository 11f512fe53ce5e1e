..
   =====================================================================
   release_notes.rst    Release notes of the mre block
   =====================================================================

==========================
Rennes-MRE release notes
==========================

1. Release 1.4
==============

Release 1.4 is a new layout of the block, built from RTL that holds the
root_mismatch change of release 1.3 and a mend of the BIST request
across a core reset. Its layout is built and judged by ``make signoff``
with signoff/mre.toml alone. No target, budget, derate, margin, outline
or pin order is eased. Run 30 built the base, and runs 31 to 36 made
the ECO stage again on it with four fixes (runs/30_first_build.rst to
runs/36_scan_link_route.rst). Run 34, a first release run, failed two
checks (runs/34_release.rst). Run 37, the release run (``make
signoff`` of commit 6092d1a in one go in a fresh clone, beside the
locked limits, with HOME unset), ended in SIGNOFF PASS with every
project step passing, in 3 h 02 min (runs/37_release.rst). Release 1.4
is commit f0803d9 (tagged v1.4), which adds run 37's views and record
and this section to 6092d1a; its design files equal 6092d1a's. ``signoff
run signoff/mre.toml --release`` on run 37's database, in a checkout of
f0803d9, ended in SIGNOFF PASS with 30 checks passing, rebuilt and
record among them (runs/37_release_check.txt).

1.1 Changes and their reasons
-----------------------------

* BIST request across a core reset. In releases 1.0 to 1.3.1 an
  Update-DR of BIST_CTRL with 1 set an internal bit in the TAP on the
  tck edge that leaves Update-DR, and bist_request rose one tck edge
  later, so a request stayed inside the TAP for one tck period (20 clk
  cycles), or as long as tck stayed stopped in Run-Test/Idle. A core
  reset that ended in that time let the core see the request low and
  take it as new when it came: a March C- run followed the reset, no
  credit returned, and the node, template and payload macros held test
  patterns. mre_tap now updates BIST_CTRL and bist_request on the tck
  edge that enters Update-DR, and mre_mbist leaves WAIT_LOW only after
  four clk cycles in a row with the request low, longer than its
  synchronizer. A request raised up to three clk cycles after rst_n
  rises is then also held as one left across the reset (Rennes-MRE
  interface specification, sections 8.1 and 8.3; block specification,
  section 2.1). The reason for this RTL change after freeze is the
  failing case, which the bench now covers.
* The root_mismatch change of release 1.3 is in the RTL, the model, the
  testbench and its cases (block specification, section 8.7). The
  per-walk bit is an ordinary register, swapped for a scan flop and
  stitched like the others, so scan reaches it. The reason for this RTL
  change after freeze is the function released in 1.3.
* ``make signoff`` builds one layout from the RTL and judges it with
  signoff/mre.toml against views/. The change stages on release 1.2's
  base, ci-change and views_base/ leave the build and CI.
  eco/root_mismatch, eco/patch_netlist.py, eco/apply_edits.tcl and
  signoff/mre_root_mismatch.toml stay in the tree and run with ``make
  signoff`` at release 1.3.1's commit b791cfd.
* The ECO stage repairs hold on paths from the input ports with 10 ps
  more margin (ECO_PORT_HOLD_MARGIN), because its Vt step after the
  route cannot mend a path without a launching flop (run 30).
* The ECO stage moves the end of each scan chain whose end flop is
  clocked over 25 ps from the functional port registers' mean at the
  slow corner onto a flop of the chain's last 256 near that mean, and
  buffers a new link that reaches over 20 um (block specification,
  section 8.3). In capture mode a chain's end flop is a port register,
  and run 31 ended chain 12 on a flop 74.0 ps after the mean at SS.
  Runs 32 to 34 moved chains 8, 9 and 12 and read 29.6 ps; the buffer
  came after run 34's slew miss (371 ps at SS against 320) and was
  first made by run 35. Run 37 read 298.8 ps at SS on another pin.
* The ECO stage also routes again every net whose kept wire crosses a
  new, resized or moved cell on M1 or M2 (wires_over_cells in
  flow/scripts/kept_wires.tcl). In run 35 a kept M2 wire over the
  output pin of chain 12's new link buffer left a short that the
  incremental route, which cannot move kept wires, held until its
  45-minute bound. Runs 36 and 37 added 28 such nets and routed clean
  in 24 min.
* The Vt step after the ECO route acts on setup paths under 5 ps at
  the slow corner (ECO_SETUP_TARGET), not under 0 ps, because sign-off
  read the worst path up to 2.9 ps below the route session's
  extraction (run 32: -0.6 ps). Run 33 read +9.1 ps at SS.
* The documents state thirteen outcomes at the ports that they left
  open or gave wrongly, in place (commit e9d910c). Two of the requested
  wordings were not written as asked, because simulation showed the
  block doing otherwise: a later second beat delays a fragmented leg
  whose headers end past byte 63, and a zero-leg packet that arrives
  in the 16-cycle drain can be released before the check, so that the
  run then goes ahead.
* Interface specification, section 3.7, gives the first-copy bound with
  a late second beat, which it left open: none for a beat one cycle
  late, and for one g cycles late (g of 2 or more) at least g + 14 and
  at most g + 14 or CURSORS + 16 cycles, whichever is larger, for a
  fragmented leg of IHL 13 to 15. The bound comes from the cursor
  table's status probe (block specification, section 6.2, which now
  gives the cycle). It was checked against first-copy cycles measured
  at g of 0 to 32 with CURSORS of 8, 16 and 24; this change ran no
  simulation.

1.2 Testbench
-------------

The bist run of the testbench gains two phases: a 20-cycle core reset
at every offset from 19 cycles before to 40 after the falling tck edge
in Update-DR, with tck running, and six points with tck stopped from
Run-Test/Idle until 10 to 3,000 cycles after the reset. The TAP bench,
which make signoff runs on the final netlist, gains nine such points
and a request after the reset, which must run. On the TAP and BIST
controller of release 1.3.1 the bist run fails at offsets -19 to 8 and
at all six stopped-tck points, and the TAP bench fails six checks; both
pass on 1.4's RTL (Rennes-MRE verification plan, sections 5 and 9.3).
The twelve runs take 2.3 s on the RTL. Coverage is 99.2% of lines and
98.5% of branches, and mutants 29 of 30 (20 of 20 in control logic).

1.3 Results
-----------

Run 37's database was judged by its ``make signoff``: 30 checks
passed, and frozen, antenna, levels and faults had nothing to judge.
Every project step passed (runs/37_release.rst, runs/37_signoff.txt).

.. table:: Sign-off figures of run 37 against release 1.3.1

   =========================== ============== ==============
   Figure                      Run 37         1.3.1 (run 29)
   =========================== ============== ==============
   Setup at SS                 +9.3 ps        +5.0 ps
   Hold at FF                  +2.1 ps        +1.7 ps
   Port register skew          29.7 ps        40.9 ps
   Clock slew at TT            43.1 ps        43.2 ps
   Worst slew at SS            298.8 ps       pass
   Cells                       108,375        109,228
   Hold cells                  5,610          5,696
   Clock cells                 3,932          3,908
   SLVT share                  4.8%           5.8%
   Power at TT                 123.1 mW       123.9 mW
   IR drop at the workload     1.82%          1.83%
   Hand-off IR, VDD and VSS    1.51%, 1.99%   1.55%, 2.00%
   =========================== ============== ==============

The layout differs from release 1.3.1's in every cell placement, since
the RTL changed; the floorplan, pins, bumps, grid and spare modules are
those of release 1.2. Run 34's figures, before the buffers, were the
same but for the slew (371 ps at SS on 8 pins, missed) and 108,373
cells.

1.4 Views
---------

views/ holds run 37's views: the abstract, the models at SS, TT and FF,
the SDC of each mode, the pin order, the bumps, and the IR report with
its picture, with the manifest naming run 37, commit 6092d1a and the
variant eco. The layout, netlist and parasitics are kept as checksums
in the manifest alone; ``make views`` rebuilds them from the database.
The abstract, models, SDC files and CSV views equal run 36's, which
6092d1a held, and rebuilt passed against them in run 37.

1.5 Listed misses and open items
--------------------------------

* Margins stay thin: setup +9.3 ps at SS and hold +2.1 ps at FF.
* Why the base's hold repair put 454 ps of delay cells at SS on
  scan_in[4]'s path, which keeps 163 ps of hold at FF, was not read.
* Every ECO route strips and routes again the 169 clock trunk nets with
  a non-default rule, which moves clock arrivals; the Vt step and the
  port margin buy the hold back, and the cause is not fixed. The gated
  branch of ingress slot 0 is still built over two channels.
* The scan-end step buffers a long link; it does not look for a nearer
  flop in other chains, so chain 12 still runs two links of about
  111 um, now buffered.
* The walker's assertion fires in the first nanosecond of an RTL run of
  the TAP bench from random register values, before any reset. The TAP
  bench of ``make signoff`` runs on the netlist, which has none.
* The duplicates tool reports the TAP scan written in both benches and
  repeated case code in model/make_cases.py.
* The view order script's limits (section 2.6) carry over, and drc
  still runs on 126 of 630 windows.

Release 1.3.1 stays buildable from its commit b791cfd (tag v1.3.1), with
the metal-only change of eco/root_mismatch made by its ``make
signoff``.

2. Release 1.3.1
================

Release 1.3.1 is release 1.3's layout, built and judged again in one go
by run 29 (runs/29_release.rst): ``make signoff`` in a fresh clone of
commit b20ff3a, beside the locked limits, with HOME unset, alone on the
machine. It changes no design file and no layout, and no target,
budget, derate or margin. The base's netlist and GDS (dates zeroed)
equal release 1.2's, and the change's equal release 1.3's. The base
judged with signoff/mre.toml and the change judged with
signoff/mre_root_mismatch.toml both ended in SIGNOFF PASS, rebuilt and
frozen passing, and every project step passed, the IR cases after the
signoff run. The run took 4 h 47 min, under the 5.5 h bound. Release
1.3.1 is commit b791cfd (tagged v1.3.1), which adds this section to run
29's views and record (commit b2930ef).

2.1 Changes and their reasons
-----------------------------

Run 27, the release run of 1.3, ended with two failed steps. Its
signoff run failed rebuilt, because the three Liberty models listed
trst_n's two setup arcs in the other order than the kept views of run
26, with equal values, on databases with equal netlist and GDS. Its
project checks failed on the first IR case, which read the signoff
run's power table before that run had written it. Release 1.3.1 mends
both and judges the base inside the same run:

* ``make views`` puts every list of the Liberty models, the abstract
  and the CSV views in a fixed order (flow/scripts/view_order.py), so
  that the views follow the layout and not the order in which the
  writers find arcs and shapes in the database. The orders are given
  in the Rennes-MRE integration notes, section 10. ``make
  check-views`` fails a view that is not in that order.
* The base has kept views of its own in views_base/, written by the
  fixed-order script from run 27's base database. Release 1.2's kept
  views are in the writers' order, so the base judged against them
  would fail rebuilt on order alone. The base's views differ from 1.2's
  in the order of clk's and tck's two clock insertion arcs and of
  trst_n's two setup arcs, in the place of VDD and VSS among the
  abstract's pins and in the order of their straps, and in nothing
  else (runs/29_order_proof.txt, section 5).
* ``make signoff`` judges the base with signoff/mre.toml and the change
  with its own configuration side by side, after the metal-only route,
  each with its signoff run on 6 jobs and its project steps in folders
  of its own. The reset check's and the view cases' work folders now
  follow the judged variant, so that the two judgements share none.
* The IR report's three cases run after the signoff run (``make
  ir-cases``), as commit f86b622 set them.

2.2 Order proof
---------------

Run 26's and run 27's changed databases hold the same layout (equal
GDS, netlist and parasitics) and differ in their bytes (SHA-256
f95d6795... and 3cf9be18...). Their models from release 1.3's view
script differ in trst_n's setup arcs, and rebuilt fails between them.
The fixed-order script gives equal files from both, and rebuilt passes
(runs/29_order_proof.txt):

.. table:: Views of runs 26 and 27 from the two view scripts

   ====================== ================================ ==================================
   View                   Release 1.3's script             Fixed-order script (c9f5ff9)
   ====================== ================================ ==================================
   mre_SS.lib             differ (4 entries of trst_n)     equal
   mre_TT.lib             differ (4 entries of trst_n)     equal
   mre_FF.lib             differ (4 entries of trst_n)     equal
   mre.lef, SDC, CSV      equal                            equal
   rebuilt between them   FAIL, 8 of 11                    PASS, 11 of 11
   ====================== ================================ ==================================

Release 1.2's and release 1.3's kept views, put in the fixed order by
the script, equal the fixed-order views of the base and of the change.

The view order case of ``make check-views`` reverses every list of
each view, which must then fail the order check and come back byte for
byte, and changes one figure, which must not come back equal. On its
small files (also run in CI) it caught all 22 mutants of the order
script that were tried once outside the flow, among them a sort key
without the related pin, the timing type or the text tie-break, no
layer, obstruction, rectangle or CSV sort, and a check that always
passes.

2.3 Results
-----------

Run 29 built the base in 3 h 02 min and the change in 21 min more, and
judged both side by side in 80 min (runs/29_release.rst, section 1).

.. table:: Sign-off of run 29

   ==================== ================================ ================================
   Item                 Base (signoff/mre.toml)          Change (signoff/mre_root_mismatch.toml)
   ==================== ================================ ================================
   Layout checksums     equal release 1.2's              equal release 1.3's
   Verdict              SIGNOFF PASS, 30 passed          SIGNOFF PASS, 31 passed
   rebuilt              11 of 11, against views_base/    11 of 11, against views/
   frozen               not applicable                   5 of 5
   record               21 of 21                         21 of 21
   Setup at SS          +4.998 ps                        +4.998 ps
   Hold at FF           +1.582 ps                        +1.653 ps
   Project steps        7 of 7                           7 of 7
   ==================== ================================ ================================

Every figure of the base equals release 1.2's and every figure of the
change equals release 1.3's (section 3.3), so runs/signoff.csv, whose
rows both record checks compared, is unchanged. The IR cases ran after
the signoff runs and passed, and so did the view checks with the order
case.

2.4 Views
---------

views/ holds the change's views and views_base/ the base's. Both were
written by the fixed-order script from run 27's databases before run
29, and run 29's own views, taken after its IR report, equal them in
all 18 files each, so that only the manifests were written again
(run 29, commit b20ff3a; database SHA-256
112433e7e6a0790998110a73a2eaa18e26d5b583ecf2dbe2b837a358b843749b for
the change and
578e43170f7b8295dd2acc43ec793f596283b970777b43a15c905ffa574efd4f for
the base). The GDS checksums are of files whose dates are zero. The
table below lists the files that differ from the releases before, or
that name the layout.

.. table:: Views of release 1.3.1

   ================= ================================================================ ================================================================
   File              views/ (change)                                                  views_base/ (base)
   ================= ================================================================ ================================================================
   mre.gds           ce14bf45124f9b1c19510af9f333035785b7c95e0b4ed7e7438b91c5b7177598 8717f8a648e4d572a8fd8edf51628151deb4c2c67a4f6d193f1daafffde52158
   mre.v             6e650e3bb1546f094435030b7f038436a230a36e0d55a693e3a45872a80aadba 46f5d2061443a032aebc78bbf44b8d0ab4d20d921a79d03534f12e3a774dcb0f
   mre.lef           8f3b5c87758e8c12c88915bbd91c232838d9a72f4a087d93f52d1d722ebe104b 8f3b5c87758e8c12c88915bbd91c232838d9a72f4a087d93f52d1d722ebe104b
   mre_SS.lib        97ddca0beba15b50e5edef7d462b6ca4d3322cc1296590736afe5b879f96d48a cdb2a0661331e66d57d3f4378ab99ab9cdf818107f1f3aa5a4c34e6e40528bc8
   mre_TT.lib        f691bce4c68f2179afdbc928f818c12866fba5fbf99892a9968e34ddc11b77ac c347fe536a455ef3b90a97af87452864b294cf3b85abbc95d8d5a847df27d3e2
   mre_FF.lib        b39c2f83ed5e82402625a478f22b6d821cb856976d96dca9995f66854f6bb9a8 258a717d13f5fff2c952cfae9b45f9657781565c79b3c444ec49ae3960b53807
   mre_ir_report.txt 3e3c867d5f339f7fab703d5f7a6d73b6bf5b64e7077dc4ccca82dd34d0ba0dbe f23c70f1fa01722a7aa45a36e659f5e938455e999c5074d6806ca09bb0a00d0c
   ================= ================================================================ ================================================================

The GDS and netlist of views/ are release 1.3's and those of
views_base/ release 1.2's. The abstract of both is the same file. The
parasitics, IR report and drop map of views/ equal release 1.3's and
those of views_base/ release 1.2's, and the SDC, pin order and bump
files of both equal those of both releases.

2.5 Release checks
------------------

With run 29's views, manifests, record and pending list committed
(commit b2930ef), both configurations were run with ``--release`` on
run 29's databases, in the run's clone checked out at that commit, side
by side on 4 jobs each (runs/29_release_check.txt):

.. code-block:: text

   SIGNOFF PASS mre_root_mismatch: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS mre: 30 passed; not applicable: frozen, antenna, levels, faults

rebuilt, record and goals passed in both, and frozen in the change's.
The change's check took 66 min and the base's 63 min, beside ``.ci/run``
of the same commit, which passed all six steps in 27 min.

2.6 Listed misses and open items
--------------------------------

* The order script keeps Liberty attribute lines and the lines of a
  LEF pin outside its ports in place without reading them, so a
  malformed line there passes. It does not sort several ports of one
  LEF pin (the abstract has one port for each pin), orders only the
  first macro of a LEF, and keeps the writer's table template numbers
  (the models have one template today). A probe of the script found
  these, and none of them changes this layout's views.
* The order script's header comment was made accurate on these points
  after run 29 (commit ccffb2f, comment lines only), and the view
  order case was given CSV views and more cases in the same commit.
  Run 29 ran the case as commit b20ff3a had it; the new case passed on
  run 29's views afterwards (runs/29_release.rst, section 5).
* The tally of steps in ``make signoff`` and in ``make signoff-judged``
  is written twice (the duplicates tool's D1, same shape, marked
  boilerplate).
* These carry over from release 1.3 (section 3.5): the equivalence
  reference with patched cones, the spare flop on no scan chain, the
  bench's unchecked timing edges, the shape-duplicate pair in
  edits.tcl, the thin margins (setup +5.0 ps, hold +1.7 ps), the
  unbalanced gated branch of ingress slot 0, the trunk rule lifted in
  a metal-only route, and drc on 126 of 630 windows.

Release 1.3 stays buildable from its commit f0cca44, and 1.2 from
4644352.

3. Release 1.3
==============

Release 1.3 is the layout of run 27 (runs/27_release.rst): ``make
signoff`` in a fresh clone of commit e829cf2, beside the locked limits,
in one go, with HOME unset. It built the base from the checkout's own
RTL and scripts as release 1.2 did, found its netlist and GDS (dates
zeroed) equal to release 1.2's, made the change below on the base's
spares in metal only (variant ``root_mismatch``), and judged that
database with signoff/mre_root_mismatch.toml and the project's checks.
That signoff run passed 30 checks, frozen among them, and failed
rebuilt on the order of two Liberty arcs against run 26's kept views;
the project checks failed on one IR case that ran before its input
existed (section 3.5). ``signoff run signoff/mre_root_mismatch.toml
--release`` on the same database, in a checkout of commit b7e932d with
run 27's views, record and pending list, ended in SIGNOFF PASS
(runs/27_release_check.txt). No target, budget, derate or margin was
eased. Release 1.3 is commit f0cca44 (tagged v1.3), which adds this
section;
its RTL, model, testbench, cases and flow scripts are release 1.2's,
and the change is in eco/root_mismatch.

3.1 The change and its reason
-----------------------------

Counter 20, root_mismatch, shows a root entry whose leg count
disagrees with its tree, so that software can find a tree update that
left a root stale. Up to release 1.2 it also counted every walk that
the block itself cut short: walks ended by the leg limit or a stack
overflow, which walk_errors counts, and walks that skipped a subtree
after an uncorrectable node read, which ecc_uncorrectable counts.
Software could not tell the two kinds apart. From release 1.3,
root_mismatch counts a walk only if it ended with no walk error and no
uncorrectable node read, and its issued legs differ from the root
entry's leg count. walk_errors, ecc_uncorrectable and walks_ended are
unchanged (Rennes-MRE interface specification, section 3.2; Rennes-MRE
block specification, section 8.7).

The frozen design is unchanged: rtl/, model/, tb/, tests/cases/ and the
flow scripts are release 1.2's, so that make still builds its base. The
change is kept as patches in eco/root_mismatch (walker, model, bench),
which ``make change-copy`` applies to a copy under build/, and the
bench's cases there are made again from the patched model. The patched
bench fails on the released RTL (``make change-bench-released``):

.. code-block:: text

   walk: root_mismatch is 15, expected 2 to 2
   resets: root_mismatch is 1, expected 0 to 0

3.2 The patch
-------------

The walker gains one register without reset, uncorrectable_seen_q,
cleared by a walk start and set from the next state of the
ecc_uncorrectable event register; the next state of the root_mismatch
event register is the released one gated by the next state of the
walk_errors event register and by the bit. The layout change is the
edit file eco/root_mismatch/edits.tcl on five spares of two modules:

.. table:: Spares used by release 1.3

   ================== ======== =================================================================
   Spare              Cell     Connections
   ================== ======== =================================================================
   spare_m27_dff_1    DFFHQNx1 D u_walker.uncorrectable_seen_next, QN
                               u_walker.uncorrectable_seen_n, CLK on its module's clock net
   spare_m27_inv_1    INVx2    A _027082_ (next state of event_ecc_uncorrectable), Y
                               u_walker.uncorrectable_set_n
   spare_m27_aoi22_1  AOI22x1  A1 u_walker.uncorrectable_seen_n, A2
                               u_walker.uncorrectable_set_n, B1 net11345 (walk_start), B2
                               spare_m27_one, Y u_walker.uncorrectable_seen_next
   spare_m35_nand2_1  NAND2x1  A _027097_ (release 1.2's next state of event_root_mismatch), B
                               u_walker.uncorrectable_seen_n, Y u_walker.root_mismatch_keep_n
   spare_m35_nor2_1   NOR2x1   A u_walker.root_mismatch_keep_n, B _027101_ (next state of
                               event_walk_error), Y u_walker.root_mismatch_next, to D of
                               event_root_mismatch
   ================== ======== =================================================================

Every tap is a net that drives register data; none is a register
output (a scan net) or a net of the tree-walk loop. The spare check on
the edited database before the route passed with the five spares
listed as used and a free spare of every kind in reach of every cell.

.. table:: Frozen figures of release 1.3 (signoff, run 27)

   ================ ====== =====
   Figure           Result Bound
   ================ ====== =====
   cells_added      0        0
   cells_removed    0        0
   cells_resized    0        0
   cells_moved      0        0
   nets_rerouted    41       80
   ================ ====== =====

placement, base_layers, clock_tree, pins and outline are kept, with no
exception. The metal-only ECO routed 67 nets (13 whose pins changed
and 54 with a split end on a pin that every metal-only session routes
again) with no marker, and 41 of them came out with other geometry;
the bound of 80 allows for those 67 and a few neighbours.

3.3 Results
-----------

.. table:: Slack of release 1.3 beside release 1.2 (worst of the four modes)

   ====== ============ ============ ============ ============
   Corner Setup, 1.2   Setup, 1.3   Hold, 1.2    Hold, 1.3
   ====== ============ ============ ============ ============
   SS     +4.998 ps    +4.998 ps    +11.000 ps   +11.096 ps
   TT     +120.702 ps  +121.481 ps  +8.236 ps     +8.300 ps
   FF     +162.910 ps  +161.800 ps  +1.582 ps     +1.653 ps
   ====== ============ ============ ============ ============

No rerouted net lies on a reported worst setup or hold path.

Every other figure equals release 1.2's: 109,228 cells (97,549 logic,
5,696 hold, 3,908 clock, 2,075 spare of which 5 now used), SLVT 5.8%,
power 123.9 mW at TT, static IR at the workload VDD 1.26% and VSS
1.83%, hand-off IR at 1.25 times VDD 1.55% and VSS 2.00%, clock slew
43.2 ps at TT, port register skew 40.9 ps, throughput 436.2 Gb/s and
first-copy latency 13 cycles. Coverage of the patched RTL is 99.2% of
lines and 98.5% of branches, and mutants 29 of 30 (20 of 20 in
control). equiv proved every register of the final netlist against the
patched reference, and rtl the final netlist against the patched RTL
(19,610 of 19,633 next states proved, the other 23 on 64 random runs,
as for the base).

3.4 Views
---------

The views were built by ``make views`` from run 27's changed database
and are listed in views/manifest.toml (run 27, commit e829cf2,
database SHA-256
3cf9be1855178352b316dc3bb9c94cf01735347d225d812c2c68489f5cf120ab). The
GDS checksum is of a file whose dates are zero. The abstract, SDC,
pin order and bumps equal release 1.2's; the Liberty models differ in
the capacitance of ports on or beside rerouted nets and the parasitics
throughout, and the GDS and netlist in the change.

.. table:: Views of release 1.3

   ================= =========== ================================================================ ====
   File              Bytes       SHA-256                                                          Kept
   ================= =========== ================================================================ ====
   mre.gds           163,004,104 ce14bf45124f9b1c19510af9f333035785b7c95e0b4ed7e7438b91c5b7177598 no
   mre.lef               185,873 8e02b58a54b3acf501830cfa117c280c7a31b3cf6ff2f52442aba6e4e316998e yes
   mre.sdc                11,663 43874b9690274a013d388ac000c52745547eeb9c70fc3612500e03cb9b87cc17 yes
   mre.v              14,868,747 6e650e3bb1546f094435030b7f038436a230a36e0d55a693e3a45872a80aadba no
   mre_FF.lib            900,368 a71dbfe50515b94b097dbdfc5f887d353e7699e77f755883433f5b572da76688 yes
   mre_FF.spef       202,722,724 62f29faa069dbaea6d17b126b96762526b050aa3666ab9829b0117f69e7bb9a9 no
   mre_SS.lib            902,653 a4e50c417d8917b110864fb1fd5979fa34a7d18aaf567803f78181da88e05f65 yes
   mre_SS.spef       202,722,724 62f29faa069dbaea6d17b126b96762526b050aa3666ab9829b0117f69e7bb9a9 no
   mre_TT.lib            901,111 36a843253876458cffcf483a5d5336108d30a9ac9dd4dca333b3a8404bdde35b yes
   mre_TT.spef       202,722,724 62f29faa069dbaea6d17b126b96762526b050aa3666ab9829b0117f69e7bb9a9 no
   mre_bumps.csv           1,052 6e553804270ac4d3f9fe50b0e8f9e485ca66e78a3b54e4851d848e5026648c16 yes
   mre_capture.sdc           321 a43460fba6b3de70666f25b6dfb54c6adb52a70d2fc90f5f6dde094a6045797b yes
   mre_func.sdc              309 63862ed2169748a4c83feb29f2bf03a6177d0799f1e52287da775b52eb1536e4 yes
   mre_ir_drop.png        23,080 3e603f9940ebffc6174a084b51bd1da25dc974f3960c6f43bf42fd87a4d0d65a yes
   mre_ir_report.txt       3,077 3e3c867d5f339f7fab703d5f7a6d73b6bf5b64e7077dc4ccca82dd34d0ba0dbe yes
   mre_mbist.sdc             321 864b4d185925650f71a92a4974fddf49183cf34d53b50b148f754974b54e3302 yes
   mre_pins.csv           33,839 d6755accd9104fd470c5f41dc8febd37568aeed1076f03704c225238022c78a0 yes
   mre_shift.sdc             312 40fd8b5d512d8579e30ebee29f0066bdd8a6bf3790610cad63fbd3595b067b57 yes
   ================= =========== ================================================================ ====

3.5 Listed misses and open items
--------------------------------

* ``make signoff`` of run 27 did not end with every step passing: its
  signoff run failed rebuilt, on the order of trst_n's two setup arcs
  in the Liberty models against run 26's kept views (values equal),
  and its project checks failed on the first IR case, which ran before
  the signoff run beside it had written the power table. The view
  script does not sort the arcs, so a later rebuild may fail rebuilt on
  order alone again. The IR cases now run after the signoff run (``make
  ir-cases``) and passed on run 27's database; ``make signoff`` has not
  run in one go with that order (run 28 was stopped in its global
  route, runs/runs.rst).
* The equivalence reference is the base's synthesized netlist with the
  two changed registers' cones from the flow's synthesis of the
  patched RTL (eco/patch_netlist.py). Against that whole synthesis,
  equiv left three unchanged XOR-tree registers undecided at its fixed
  conflict limit (run 26); a yosys-abc run at 20 to 40 times the limit
  proved them once, outside the flow.
* The spare flop of the change is on no scan chain: scan neither loads
  nor observes uncorrectable_seen_q, so stuck-at faults on it and on
  its four gates are not covered by scan.
* The timing edges of the new bench cases (back-to-back walks, a walk
  ending two cycles after an uncorrectable read, the reset in the
  middle of a walk) were confirmed once with a probe; the bench checks
  the counters, not the cycles at which the cases reach those edges.
* ``make signoff`` does not judge the base with signoff/mre.toml, as
  the plan of the release asked. ``make signoff-base`` does, in folders
  of its own and against release 1.2's views from the history; it ran
  after run 27 in the same clone, on the same base database, and ended
  in SIGNOFF PASS (30 checks passed, setup +4.998 ps, hold +1.582 ps)
  with all seven steps passing (runs/27_release.rst, section 7).
* eco/root_mismatch/edits.tcl has one pair of blocks of the same shape
  (two pin moves written out), kept as run 26 routed them.
* Margins stay thin: setup +5.0 ps at SS, hold +1.7 ps at FF. The
  ECO stage's incremental route costs fast-corner hold on rerouted
  clock nets, which its Vt step mends; the cause is not fixed.
* The gated clock branch of ingress slot 0 is built unbalanced over two
  channels, and a metal-only ECO lifts the trunk rule for its route
  (release 1.2's notes, section 4.5).
* The drc check ran its deck on 126 of the die's 630 windows, which it
  drew itself, and does not judge 16 rules that stock blocks break too.

Release 1.2 stays buildable from its commit: ``git checkout 4644352``
in a clone beside the locked limits, then ``make signoff`` (which, at
that commit, builds and judges the base alone).

4. Release 1.2
==============

Release 1.2 is the layout of run 25 (runs/25_release.rst): ``make
signoff`` in a fresh clone of commit e0ad756, beside the locked limits,
in one go, and its ECO stage's database (variant ``eco``). The RTL is
the one frozen at commit 279b9d7, unchanged. ``signoff run signoff/mre.toml --release`` on that database, in a checkout of commit 330ebb2 with run 25's views, record and pending list, ended in SIGNOFF PASS: 30 checks passed, and frozen, antenna, levels and faults had nothing to judge (runs/25_release_check.txt). No target, budget, derate or margin was eased.

4.1 Changes against release 1.1
-------------------------------

* The metal-only ECO (``make metal-eco``) removes the wires of the nets
  with a split end on one of their pins, as the ECO stage does, and
  lifts the clock trunk's rule from the trunks for its route, holding
  each trunk's wire aside and attaching it again after the route where
  its geometry is unchanged. It puts the fill back as it was, counts
  rerouted nets by wire geometry, and writes its GDS with zero dates.
  The causes are in the Rennes-MRE design review, section 8.
* The trial metal-only change on release 1.1 (run 23) passed frozen,
  routing, drc, lvs, equiv and slack (section 4.4).
* ``make eco-picture`` draws what a metal-only change altered in the
  GDS inside a window.
* The checks of the split ends and the trunk rule are one file shared
  by the ECO stage and the metal-only ECO (kept_wires.tcl); the ECO
  stage's behaviour is that of release 1.1. A trial that lifted the
  trunk rule in the ECO stage too (run 24) lost hold and was not taken.
* The failing cases of the spare check share their steps, and the
  SLVT case skips the marked spare gates; both ran inside ``make
  signoff`` in one go.
* The ECO stage's fallback line quotes the incremental route's error,
  or its exit status where it printed none.

The flow that builds the layout is that of release 1.1; commit e0ad756
differs from it in the scripts named above and in test scripts. Later
commits change only the metal-only ECO's script, the picture target,
documents, the kept views, the record and the pending list.

4.2 Results
-----------

The figures below are run 25's, at SS, TT and FF in the four modes.

.. table:: Sign-off figures of release 1.2 (run 25)

   ================================ =========================================
   Item                             Result
   ================================ =========================================
   Setup                            +5.0 ps (func, capture, mbist at SS)
   Hold                             +1.6 ps at FF, +8.2 ps at TT, +11.0 ps
                                    at SS
   Clock slew at TT                 43.2 ps, at most 60
   Port register skew (clk)         40.9 ps (capture at SS), 30.8 ps in
                                    func at SS, at most 50
   Slew and capacitance             no pin over its limit
   Static IR at the workload        VDD 1.26%, VSS 1.83%, at most 2.4%
   Static IR at 1.25 times          hand-off VDD 1.55%, VSS 2.00% (added
                                    counting, 154.9 mW); specified counting
                                    VDD 1.50%, VSS 1.48% at 101.6 mW
   Power at the workload            123.9 mW at TT
   Routing, DRC, LVS, equivalence   pass
   Cells                            109,228 (97,549 logic, 5,696 hold,
                                    3,908 clock, 2,075 spare), 13 macros
   Utilization                      56.6% of the core with the macros
   Egress throughput at peak load   436.2 Gb/s, at least 400
   ================================ =========================================

4.3 Views
---------

The views were built by ``make views`` from run 25's ECO database and
are listed in views/manifest.toml (database SHA-256
c6723ad75d2857d7066b3a6ef2fe821bc49913566d0cd8b213239f21dfcadc46). The GDS checksum is of a file whose dates are zero, so a
rebuild of the same database repeats it.

.. table:: Views of release 1.2

   ================= =========== ================================================================ ====
   File              Bytes       SHA-256                                                          Kept
   ================= =========== ================================================================ ====
   mre.gds           162,986,386 8717f8a648e4d572a8fd8edf51628151deb4c2c67a4f6d193f1daafffde52158 no
   mre.lef               185,873 8e02b58a54b3acf501830cfa117c280c7a31b3cf6ff2f52442aba6e4e316998e yes
   mre.sdc                11,663 43874b9690274a013d388ac000c52745547eeb9c70fc3612500e03cb9b87cc17 yes
   mre.v              14,868,261 46f5d2061443a032aebc78bbf44b8d0ab4d20d921a79d03534f12e3a774dcb0f no
   mre_FF.lib            900,368 9c842975ed9b61cfc13a46ecbaa7918faa62e2266e1e89957168f20a4620fa0c yes
   mre_FF.spef       202,695,338 72e7e0a72231fbd238a8811cd2b94a82b7119713707c14b067b04de8f482ca0a no
   mre_SS.lib            902,653 221e7fb38fe5ea9db48733f670d6f4117bf82a5da61a42f16bf344457a994e25 yes
   mre_SS.spef       202,695,338 72e7e0a72231fbd238a8811cd2b94a82b7119713707c14b067b04de8f482ca0a no
   mre_TT.lib            901,111 6763b2c5c0f3bca186e1cd959a584cadbc8c983c0d0de2349c3801b6b5afdfc5 yes
   mre_TT.spef       202,695,338 72e7e0a72231fbd238a8811cd2b94a82b7119713707c14b067b04de8f482ca0a no
   mre_bumps.csv           1,052 6e553804270ac4d3f9fe50b0e8f9e485ca66e78a3b54e4851d848e5026648c16 yes
   mre_capture.sdc           321 a43460fba6b3de70666f25b6dfb54c6adb52a70d2fc90f5f6dde094a6045797b yes
   mre_func.sdc              309 63862ed2169748a4c83feb29f2bf03a6177d0799f1e52287da775b52eb1536e4 yes
   mre_ir_drop.png        23,075 beeb914205526eba567fdd8c530d56c21e92b84bb03f0a0d8571e752b6f444a4 yes
   mre_ir_report.txt       3,053 f23c70f1fa01722a7aa45a36e659f5e938455e999c5074d6806ca09bb0a00d0c yes
   mre_mbist.sdc             321 864b4d185925650f71a92a4974fddf49183cf34d53b50b148f754974b54e3302 yes
   mre_pins.csv           33,839 d6755accd9104fd470c5f41dc8febd37568aeed1076f03704c225238022c78a0 yes
   mre_shift.sdc             312 40fd8b5d512d8579e30ebee29f0066bdd8a6bf3790610cad63fbd3595b067b57 yes
   ================= =========== ================================================================ ====

4.4 Trial metal-only change
---------------------------

Run 23 (runs/23_metal_eco.rst) moved one load of net11963 behind two
INVx2 spares of module spare_m13 on release 1.1's database, in the
variant ``trial``, which is not released. No cell was added, moved,
resized or removed; 58 nets were routed (the 4 of the edit and 54 with
a split end on a pin) and 32 came out with other wires, in 19.3
min on 8 threads. ``signoff run signoff/mre_trial.toml --only
frozen,routing,drc,lvs,equiv,slack`` passed all six checks, with setup
+5.00 ps and hold +1.58 ps, and signoff's frozen figures gave
cells_added 0 and nets_rerouted 32. The spare check passed on
it and listed the two inverters as used.

4.5 Listed misses and open items
--------------------------------

* Margins stay thin: setup +5.0 ps at SS, hold +1.6 ps at FF. The ECO
  stage's incremental route costs fast-corner hold on rerouted clock
  nets (-9.8 ps before the Vt step), which the Vt step mends with 26
  swaps. Keeping the trunks' wires with their rule lifted made it worse
  (run 24: -15.8 ps), so the cause is not fixed.
* The gated clock branch of ingress slot 0 is built unbalanced over two
  channels (81 ps between launch and capture on run 24's worst hold
  path).
* A metal-only ECO lifts the trunk rule for its route, so the nets that
  it routes may run at the default spacing beside a trunk. The trial's
  slack equalled the release's, but a larger change may move clock
  arrivals; its signoff run's slack check judges that.
* The trial metal-only change is not released, and only the six checks
  above were run on it.
* The drc check ran its deck on 126 of the die's 630 windows, which it
  drew itself, and does not judge 16 rules that stock blocks break too.
* The notes of release 1.1 gave the port register skew of clk in func
  (30.8 ps); the worst is 40.9 ps, in capture and shift at SS.
* During run 25's project checks, the clone's working tree stood for
  about a minute at commit 330ebb2 (the kept views), then back at
  e0ad756. The files that differ are the metal-only ECO's scripts
  (kept_wires.tcl among them), its picture and GDS lines in the
  Makefile, documents, records and the manifest, which no project check
  reads.

Releases 1.0 and 1.1 stay buildable from their commits, which a clone
of main holds: ``git checkout 10d8f68`` (1.0) or ``git checkout
3a8874a`` (1.1) in a clone beside the locked limits, then ``make
signoff``.

5. Release 1.1
==============

Release 1.1 is the layout of run 22 (runs/22_release.rst): ``make
signoff`` in a fresh clone of commit 8bcc375, beside the locked limits,
in one go, and its ECO stage's database (variant ``eco``). The RTL is
the one frozen at commit 279b9d7, unchanged. ``signoff run
signoff/mre.toml --release`` on that database, in a checkout of commit
4218bcf, which holds run 22's views, record and pending list, ended in
SIGNOFF PASS: 30 checks passed, and frozen, antenna, levels and faults
had nothing to judge. No target, budget, derate or margin was eased.

5.1 Changes against release 1.0
-------------------------------

* Spare cells in the base: 83 modules of 25 cells (2,075 cells,
  243.2 um2, 1.94% of the logic cells), placed after global placement
  over the south band and the macro channels, with the spare flops on
  the register clock net before the tree (specification, section 8.5),
  and a spare check of the final database with its failing cases
  (section 8.6).
* The ECO stage writes its edited database before any route and routes
  only the nets that it touched, in a session of its own, bounded by
  iterations and 45 min, with a full route in a fresh session as the
  fallback. Run 22 routed 6,046 nets incrementally in 29.5 min with no
  marker, against 43 min for run 19's full route. The causes of the
  earlier DRT-1231 stops are in the Rennes-MRE design review, section 7.
* The ECO stage's Vt step reads its extraction for each corner, and its
  fast-corner hold equals sign-off's (+1.58 ps).
* The IR report at 1.25 times counts the macros both ways, and its
  hand-off figure is the larger drop of each rail.
* The GDS is written with its BGNLIB and BGNSTR dates set to zero, so a
  rebuild gives the same checksum.

After commit 8bcc375 the flow is unchanged. Later commits add the
metal-only ECO scripts and the trial's configuration, documents, the
kept views, the record and the pending list, drop the spare check from
CI on the globally placed database, and fix the SLVT case's script,
which stopped on the marked spare gates in run 22 (section 5.4).

5.2 Results
-----------

The figures below are run 22's, at SS, TT and FF in the four modes.

.. table:: Sign-off figures of release 1.1 (run 22)

   ================================ =========================================
   Item                             Result
   ================================ =========================================
   Setup                            +5.0 ps (func, capture, mbist at SS)
   Hold                             +1.6 ps at FF, +8.2 ps at TT, +11.0 ps
                                    at SS
   Clock slew at TT                 43.2 ps, at most 60
   Port register skew (clk)         30.8 ps at SS, at most 50
   Slew and capacitance             no pin over its limit, worst slew 299 ps
   Static IR at the workload        VDD 1.26%, VSS 1.83%, at most 2.4%
   Static IR at 1.25 times          hand-off VDD 1.55%, VSS 2.00% (added
                                    counting, 154.9 mW); specified counting
                                    VDD 1.50%, VSS 1.48% at 101.6 mW
   Power at the workload            123.9 mW at TT
   Routing, DRC, LVS, equivalence   pass
   Cells                            109,228 (97,549 logic, 5,696 hold,
                                    3,908 clock, 2,075 spare), 13 macros
   Utilization                      56.6% of the core with the macros
   Timing model against the block   4.5 ps (0.45% of the period)
   Egress throughput at peak load   436.2 Gb/s, at least 400
   ================================ =========================================

5.3 Views
---------

The views were built by ``make views`` from run 22's ECO database and
are listed in views/manifest.toml (database SHA-256
150c5fe015e029bb7c5b07c913e651c060788cd19c3384c7ce4cd62f00181285). The GDS checksum is of a file whose dates are
zero, so a rebuild of the same database repeats it.

.. table:: Views of release 1.1

   ================= =========== ================================================================ ====
   File              Bytes       SHA-256                                                          Kept
   ================= =========== ================================================================ ====
   mre.gds           162,986,386 8717f8a648e4d572a8fd8edf51628151deb4c2c67a4f6d193f1daafffde52158 no
   mre.lef               185,873 8e02b58a54b3acf501830cfa117c280c7a31b3cf6ff2f52442aba6e4e316998e yes
   mre.sdc                11,663 43874b9690274a013d388ac000c52745547eeb9c70fc3612500e03cb9b87cc17 yes
   mre.v              14,868,261 46f5d2061443a032aebc78bbf44b8d0ab4d20d921a79d03534f12e3a774dcb0f no
   mre_FF.lib            900,368 9c842975ed9b61cfc13a46ecbaa7918faa62e2266e1e89957168f20a4620fa0c yes
   mre_FF.spef       202,695,338 72e7e0a72231fbd238a8811cd2b94a82b7119713707c14b067b04de8f482ca0a no
   mre_SS.lib            902,653 221e7fb38fe5ea9db48733f670d6f4117bf82a5da61a42f16bf344457a994e25 yes
   mre_SS.spef       202,695,338 72e7e0a72231fbd238a8811cd2b94a82b7119713707c14b067b04de8f482ca0a no
   mre_TT.lib            901,111 6763b2c5c0f3bca186e1cd959a584cadbc8c983c0d0de2349c3801b6b5afdfc5 yes
   mre_TT.spef       202,695,338 72e7e0a72231fbd238a8811cd2b94a82b7119713707c14b067b04de8f482ca0a no
   mre_bumps.csv           1,052 6e553804270ac4d3f9fe50b0e8f9e485ca66e78a3b54e4851d848e5026648c16 yes
   mre_capture.sdc           321 a43460fba6b3de70666f25b6dfb54c6adb52a70d2fc90f5f6dde094a6045797b yes
   mre_func.sdc              309 63862ed2169748a4c83feb29f2bf03a6177d0799f1e52287da775b52eb1536e4 yes
   mre_ir_drop.png        23,075 beeb914205526eba567fdd8c530d56c21e92b84bb03f0a0d8571e752b6f444a4 yes
   mre_ir_report.txt       3,053 f23c70f1fa01722a7aa45a36e659f5e938455e999c5074d6806ca09bb0a00d0c yes
   mre_mbist.sdc             321 864b4d185925650f71a92a4974fddf49183cf34d53b50b148f754974b54e3302 yes
   mre_pins.csv           33,839 d6755accd9104fd470c5f41dc8febd37568aeed1076f03704c225238022c78a0 yes
   mre_shift.sdc             312 40fd8b5d512d8579e30ebee29f0066bdd8a6bf3790610cad63fbd3595b067b57 yes
   ================= =========== ================================================================ ====

5.4 Listed misses and open items
--------------------------------

* The project checks of run 22 failed on one case: the SLVT case's
  script stopped on the first marked spare gate (ODB-0368). With the
  script fixed to skip marked cells, the case ran on run 22's database
  and the final checks failed on it as they must. ``make signoff`` was
  not run again in one go with the fixed script.
* The trial metal-only change on run 22's database (run 23: a spare
  inverter pair on one load of a net of large slack, ``make metal-eco``
  with eco/trial_buffer.tcl and signoff/mre_trial.toml) added no base
  cell, but its incremental route stopped on DRT-1231 at an untouched
  flop pin (u_aligner.cell_rotation[5] SE) after 742 markers, so its
  frozen, routing, drc, lvs, equiv and slack checks were not run. The
  metal-only ECO script lacks the split-end fix of the ECO stage's
  route.
* The incremental route costs fast-corner hold on rerouted clock nets
  (run 22: -9.8 ps before the Vt step, +1.6 ps after it). Margins stay
  thin: setup +5.0 ps, hold +1.6 ps.

Release 1.0 stays buildable from its commit: ``git checkout 10d8f68``
in a clone beside the locked limits, then ``make signoff``.

6. Release 1.0
==============

Release 1.0 is the layout of run 19 (runs/19_signoff.rst): ``make
signoff`` in a fresh clone of commit 7e53efb, beside the locked
limits, in one go, and its ECO stage's database (variant ``eco``). The
RTL is the one frozen at commit 279b9d7. ``signoff run
signoff/mre.toml --release`` on that database, in a checkout of
commit 684530c, which holds run 19's views, record and pending list,
ended in SIGNOFF PASS: 30 checks passed, and frozen, antenna, levels
and faults had nothing to judge. It took 27.5 min on 14 jobs.

The release is main at the commit that adds these notes. Its flow is
that of 7e53efb; the commits after 7e53efb change only documents, the
kept views (the IR report joined them after the release run), the
sign-off record and the pending list.

6.1 Results
-----------

The figures below are the release run's and the project's checks', at SS, TT and FF in the four
modes func, shift, capture and mbist.

.. table:: Sign-off figures of release 1.0 (run 19)

   ================================ =========================================
   Item                             Result
   ================================ =========================================
   Setup                            +2.5 ps (func, capture, mbist at SS)
   Hold                             +1.2 ps at FF, +9.5 ps at TT, +12.1 ps
                                    at SS
   Clock slew at TT                 45.3 ps, at most 60
   Port register skew (clk)         29.7 ps at SS, at most 50
   Slew and capacitance             no pin over its limit
   Static IR at the workload        VDD 1.28%, VSS 1.83%, at most 2.4%
   Static IR at 1.25 times          VDD 1.52%, VSS 1.63%, at most 3%
   Power at the workload            123.5 mW at TT
   Routing, DRC, LVS, equivalence   pass
   Cells                            106,859 (97,523 logic, 5,403 hold,
                                    3,933 clock), 13 macros
   Egress throughput at peak load   436.2 Gb/s, at least 400
   ================================ =========================================

6.2 Views
---------

The views were built by ``make views`` from run 19's ECO database and
are listed with their checksums in views/manifest.toml, which names
the run and the commit that built them (database SHA-256
94b151c692122ee4168249f5f2b05d3657b98d3ac84f4ab31aea2b3f20751246). The kept views are committed under views/.
The layout, netlist and parasitics are not kept in the repository;
``make views`` rebuilds them from the database, and their checksums
are those below. The three SPEF files are equal, because the kit has
one set of extraction rules.

.. table:: Views of release 1.0

   ================= =========== ================================================================ ====
   File              Bytes       SHA-256                                                          Kept
   ================= =========== ================================================================ ====
   mre.gds           160,766,320 9c4a5b0e7227639ea9b1daaf7480bc2de179130765d747871e1c87a382f60534 no
   mre.lef           185,873     8e02b58a54b3acf501830cfa117c280c7a31b3cf6ff2f52442aba6e4e316998e yes
   mre.sdc           11,663      43874b9690274a013d388ac000c52745547eeb9c70fc3612500e03cb9b87cc17 yes
   mre.v             14,652,720  6e465274c4ae8fb45ba298c6bf229425f425a840dc429ec0b4e893fb26124310 no
   mre_FF.lib        900,159     f0ade6fc96a19379737c19d467b1c8eee0ce5a61fafdea009d3d94d62e1db2ed yes
   mre_FF.spef       199,703,718 e4bf7296b1c1240162155145d1c1fb7d8c9810b44323da9db13d3c03a25de36c no
   mre_SS.lib        902,646     fb289674d28ee0b4b57117586cf8b97cbd3ede535a0b92c75378d2d165a5a3ba yes
   mre_SS.spef       199,703,718 e4bf7296b1c1240162155145d1c1fb7d8c9810b44323da9db13d3c03a25de36c no
   mre_TT.lib        901,049     15a038e9a3f1b5b65baef7e6637d6f97a57c200866ab6fb2847c881c37a9cd1f yes
   mre_TT.spef       199,703,718 e4bf7296b1c1240162155145d1c1fb7d8c9810b44323da9db13d3c03a25de36c no
   mre_bumps.csv     1,052       6e553804270ac4d3f9fe50b0e8f9e485ca66e78a3b54e4851d848e5026648c16 yes
   mre_capture.sdc   321         a43460fba6b3de70666f25b6dfb54c6adb52a70d2fc90f5f6dde094a6045797b yes
   mre_func.sdc      309         63862ed2169748a4c83feb29f2bf03a6177d0799f1e52287da775b52eb1536e4 yes
   mre_ir_drop.png   22,320      a6f17c7ae666b3d97aa244b17ba2395b9b1c2b82da990148aace1dbed274117e yes
   mre_ir_report.txt 2,401       f3043fb157b4aa12fe9b286699a6b50fbbb9df31c3f2f61294a89ab1fa00b32e yes
   mre_mbist.sdc     321         864b4d185925650f71a92a4974fddf49183cf34d53b50b148f754974b54e3302 yes
   mre_pins.csv      33,839      d6755accd9104fd470c5f41dc8febd37568aeed1076f03704c225238022c78a0 yes
   mre_shift.sdc     312         40fd8b5d512d8579e30ebee29f0066bdd8a6bf3790610cad63fbd3595b067b57 yes
   ================= =========== ================================================================ ====

The GDS of release 1.0 carries its write time in its BGNLIB and
BGNSTR records, so a rebuild of the same database gives another
checksum than the one above. A rebuild of release 1.0 gave the same
netlist and SPEF checksums and another GDS checksum. To compare a GDS
of release 1.0, take the checksum with those dates set to zero, which
``python3 flow/scripts/gds_dates.py checksum mre.gds`` prints from a
checkout of release 1.1 or later. For the GDS above it is
f0e129d64c0e4bf832c0cd78d447c28ac124f50dcb8266ace00abf94e57df6f8.
From release 1.1 on, the flow writes the GDS with those dates set to
zero, so its checksum repeats.

Release 1.0 stays buildable from its commit: ``git checkout 10d8f68``
in a clone beside the locked limits, then ``make signoff``.

The view checks (``make check-views``) pass on these views, and each
damaged copy fails its check. Sign-off's rebuilt check found the kept
abstract, models, constraints, pin order and bumps equal to those just
built.

6.3 Open items and known limits
-------------------------------

One own item stays open in signoff/pending: the ECO stage routes the
whole block again (43 min on 14 threads) instead of only the touched
nets, because its incremental route stopped on DRT-1231 on run 16.

The ECO stage's Vt step reads its extraction once for both corners, and
read the fast corner's hold at -3.06 ps where the ECO session had read
+0.14 ps on the same extraction (run 19). Its 23 swaps to a slower Vt
can only add hold slack, and sign-off judged the result, but the step
chooses its swaps from that reading. A fix is not in the released
flow.

The known limits of the views are listed in the Rennes-MRE integration
notes, section 12.
