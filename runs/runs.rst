..
   =====================================================================
   runs.rst    Table of the layout runs of the mre block
   =====================================================================

===================
mre layout runs
===================

1. Runs
=======

Every run below was made on the full netlist with ``make`` from the project's
root, on 8 threads, at ORFS's asap7 platform, unless its record says
otherwise. Slack is at the slow corner
(SS, 0.63 V, 100 C) with ideal clocks and placement parasitics, overflow is
the total of a trial global route of the placed design, and the area is the
standard-cell area inside the core. Each run that decided something has its
own record, named in the last column.

.. table:: Layout runs

   ==== ====================== ========= ========== ======== ======== ===== ========== ==========================
   Run  Stage reached          WNS       TNS        Hold     Overflow DRC   Cell area  Record
   ==== ====================== ========= ========== ======== ======== ===== ========== ==========================
   01   synthesis              -203 ps   n/a        n/a      n/a      n/a   13,302 um2 01_synthesis.rst
   02   floorplan, stopped     -354 ps   -210.2 ns  n/a      n/a      n/a   n/a        02_floorplan_repair.rst
   03   resizing, stopped      -11143 ps -1442.5 ns n/a      n/a      n/a   n/a        03_stage_sdc.rst
   04   resizing, stopped      -728 ps   -1212.9 ns n/a      n/a      n/a   n/a        04_place_repair.rst
   05   detailed placement     -693 ps   -798.8 ns  -10.4 ps 0        n/a   15,433 um2 05_placement.rst
   06   detailed placement     -32 ps    -0.81 ns   n/a      0        n/a   14,778 um2 06_placement.rst
   07   clock tree, stopped    n/a       n/a        n/a      n/a      n/a   n/a        07_cts_legalization.rst
   08   clock tree, repaired   -1.0 ps   -1.0 ps    -5.7 ps  n/a      n/a   17,292 um2 08_clock_tree.rst
   09   routing, stopped       +0.2 ps   0          +20.0 ps 0        n/a   17,359 um2 09_routing.rst
   10   routing, stopped       n/a       n/a        n/a      n/a      n/a   n/a        10_via_in_pin.rst
   11   clock tree             -26.0 ps  -26.0 ps   -5.3 ps  n/a      n/a   17,115 um2 11_scan_groups.rst
   12   routed, signoff run    -30.1 ps  -0.20 ns   -10.5 ps 0        2     15,560 um2 12_routing.rst
   13   synthesis              n/a       n/a        n/a      n/a      n/a   12,771 um2 13_register_names.rst
   14   ECO route, stopped     +0.2 ps   0          +2.0 ps  n/a      193   n/a        14_eco.rst
   15   routed, signoff part   -18.6 ps  -0.20 ns   -19.9 ps 0        0     n/a        15_closure.rst
   16   ECO, full signoff run  +1.8 ps   0          +2.2 ps  0        0     15,679 um2 16_closure.rst
   17   clock tree             +2.3 ps   0          -0.6 ps  n/a      n/a   n/a        17_clock_split.rst
   18   placement, early IR    n/a       n/a        n/a      n/a      n/a   n/a        18_strap_offset.rst
   19   ECO, release run       +2.5 ps   0          +1.2 ps  0        0     15,841 um2 19_signoff.rst
   20   global route           +25.2 ps  0          +10.0 ps 0        n/a   n/a        20_spares.rst
   21   ECO route, stopped     n/a       n/a        n/a      n/a      595   n/a        21_eco_route.rst
   22   ECO, release run       +5.0 ps   0          +1.6 ps  0        0     16,106 um2 22_release.rst
   23   metal ECO, trial       +5.0 ps   0          +1.6 ps  n/a      0     n/a        23_metal_eco.rst
   24   ECO route, trial       +3.0 ps   0          -15.8 ps n/a      0     n/a        24_eco_rule_lifted.rst
   25   ECO, release run       +5.0 ps   0          +1.6 ps  0        0     16,106 um2 25_release.rst
   26   metal ECO, trial       +5.0 ps   0          +1.7 ps  n/a      0     16,106 um2 26_root_mismatch_trial.rst
   27   metal ECO, release run +5.0 ps   0          +1.7 ps  n/a      0     16,106 um2 27_release.rst
   28   global route, stopped  n/a       n/a        n/a      n/a      n/a   n/a        27_release.rst
   29   metal ECO, release run +5.0 ps   0          +1.7 ps  n/a      0     16,106 um2 29_release.rst
   30   ECO, judgement stopped +9.0 ps   0          -1.8 ps  0        0     n/a        30_first_build.rst
   31   ECO again, signoff run +4.8 ps   0          +2.5 ps  n/a      0     16,027 um2 31_eco_port_hold.rst
   32   ECO again, slack only  -0.6 ps   -0.0006 ns +2.1 ps  n/a      0     n/a        32_scan_ends.rst
   33   ECO again, slack only  +9.1 ps   0          +2.1 ps  n/a      0     n/a        33_vt_target.rst
   34   ECO, release run       +9.1 ps   0          +2.1 ps  0        0     16,027 um2 34_release.rst
   35   ECO route, stopped     n/a       n/a        n/a      n/a      1     n/a        35_scan_link_buffers.rst
   36   ECO again, 4 checks    +9.3 ps   0          +2.1 ps  n/a      0     n/a        36_scan_link_route.rst
   37   ECO, release run       +9.3 ps   0          +2.1 ps  0        0     16,027 um2 37_release.rst
   ==== ====================== ========= ========== ======== ======== ===== ========== ==========================

Run 01's slack is that of the synthesized netlist with ideal wires. Runs 02
to 04 were stopped during repair and give the repair's last reported
figures. TNS is summed over the violating endpoints. Hold is the fast
corner's with ideal clocks, and DRC is not counted before detailed routing.
Run 05's cell area includes the taps and the repair cells, as does run
06's. Run 06's slack is read with the sign-off func constraints, in which
scan_en and test_mode are held by case analysis; the flow's own constraints
of that run also timed scan_en at 1 ns (06_placement.rst). Run 08's
figures are the flow's own after the tree, with propagated clocks and
placement parasitics at both corners.

Run 09 routes run 08's database on 6 threads. Its slack is that of the
global route's own repair with global-route parasitics, hold is the worse
of both corners, and its overflow is that of its final global route. Its
detailed route stopped in the first iteration, so no DRC count exists.
Run 10 repeated that detailed route with via access to the macro pins and
stopped in pin access.

Run 11 is a clean build in a fresh clone, with the outline rounded to
eight rows and the scan links grouped by clock net. Its placed setup
slack was +1.4 ps; the row gives its figures after the clock tree, with
the flow's constraints and placement parasitics, and it was stopped in
global routing. Run 12 builds the tree again on run 11's placed database
with a hold margin of 5 ps and routes it to GDS. Its row gives the
signoff run's figures on the routed database: setup at SS and hold at FF
in func, with the signoff command's own extraction, the two markers that
detailed routing left, and the standard-cell area without fill and
taps, and run 11's is its design area after the tree less the macros'
17,703 um2. Run 12's record also gives the Vt-swap ECO of the same
database.

Run 13 is a synthesis alone, with the project's synthesis script that keeps
RTL register names. Its area is that of synth_stat.txt less the macros'
17,703 um2.

Run 14 is the timing ECO with an incremental route on a copy of run
12's database, on 6 threads. Its slack is that of the ECO session after
repair, with the flow's constraints and signoff's SPEF, and its DRC count
is the detailed route's after its second iteration, where the run
stopped.

Run 15 is a fresh clone of 09d6975 built with make final, resumed twice
after fixes (its record lists them). Its row gives signoff's figures on
the routed database before the ECO stage: setup at SS in func, hold as
the worse of all corners (SS), and the markers of the detailed route.

Run 16 is ``make signoff`` in a fresh clone of 293eafa, with commits to
the ECO stage pulled in before that stage ran (its record lists them).
Its row gives the full signoff run's figures on the ECO stage's
database: setup at SS and hold as the worst of all modes and corners
(FF), signoff's extraction, and the cell area that signoff records. It
ended in SIGNOFF FAIL on ir and clocks.

Run 17 is a trial to the clock tree (make cts) with the long flop nets
of the tree split onto new leaf buffers; its row gives the tree stage's
own figures, as for run 11.

Run 18 is a trial to placement and the early IR estimate with another
M5 strap offset, which was not taken.

Run 19 is ``make signoff`` in a fresh clone of 7e53efb, in one go. Its
row gives the signoff figures on the ECO stage's database, as for run
16. Every check of its own signoff run passed but for the two pending
rows of run 16 that it left with nothing to hold and the committed views
of run 16, and the release run on the same database, with those
mended, gave the verdict in its record.

Run 20 is a trial of the spare modules to the global route in a fresh
clone of b2c68ba; its row gives the global route's own repair figures.
Run 21 is the ECO stage of release 1.1 on a copy of run 19's base
database; its row gives the markers of the session that was stopped in
its seventh iteration, and its record the later sessions. Run 22 is
``make signoff`` in a fresh clone of 8bcc375, in one go, and its row
gives the signoff figures on the ECO stage's database, as for run 19.
Run 23 is the trial metal-only change on run 22's database, in six
attempts: the first stopped on DRT-1231 after 742 markers, and the row
gives the last one's figures from its signoff run (setup at SS and hold
at FF, as for run 19). Run 24 is one incremental route of the ECO stage
on a copy of run 22's edited database with the trunk rule lifted; its
row gives the stage's own figures after that route, before any Vt step.
Run 25 is ``make signoff`` in a fresh clone of e0ad756, in one go, and
its row gives the signoff figures on the ECO stage's database, as for
run 19; they equal run 22's.

Run 26 is the trial of the root_mismatch change of release 1.3 on a
base built again from a fresh clone of 4644352, whose netlist and GDS
equal release 1.2's. Its row gives the figures of the change's second
signoff run (setup at SS and hold at FF, as for run 19).

Run 27 is ``make signoff`` in a fresh clone of e829cf2, in one go: the
base built again (netlist and GDS equal to release 1.2's) and the
root_mismatch change on its spares. Its row gives the figures of the
change's signoff run (setup at SS and hold at FF, as for run 19), which
equal run 26's. Run 28 is ``make signoff`` in a fresh clone of f86b622,
stopped in its global route so that its detailed route would not share
memory with run 27's release check; its record is section 8 of run 27's.

Run 29 is ``make signoff`` in a fresh clone of b20ff3a, in one go: the
base and the root_mismatch change built as in run 27, then both judged
side by side, the base with signoff/mre.toml and the change with its
own configuration. Its row gives the change's figures (setup at SS and
hold at FF, as for run 19), which equal run 27's; the base's equal run
25's.

Run 30 is ``make signoff`` in a fresh clone of 0b236c8, the first
build of the layout of release 1.4 (RTL with the root_mismatch change
and the BIST mend). Its row gives the ECO stage's own figures after
its Vt step (setup at SS, hold at FF, on sign-off's extraction), the
global route's overflow and the ECO route's markers; its judgement was
stopped during the signoff run. Run 31 is the ECO stage of 89a24b2
again on run 30's base database, with the port hold margin, and its
row gives the signoff figures of its database (setup at SS and hold at
FF, as for run 19).

Runs 32 and 33 are the ECO stage again on run 30's base database, of
commits 705647f (the scan-end step) and 7913eb9 (the Vt step's setup
target), each judged with ``signoff run --only slack,clocks``; their
rows give those runs' setup at SS and hold at FF.

Run 34 is ``make signoff`` in a fresh clone of 3101054, in one go, the
release run of 1.4. Its layout equals run 33's; its signoff run failed
electrical (slew on chain 12's new scan links) and rebuilt (views kept
from the base database by mistake), and its row gives that run's
figures.

Run 35 is the ECO stage of c135353 (buffered scan links) on run 30's
base database; its incremental route kept one M2 short until its bound,
and its full route had not ended when this record was written. Its DRC
column gives that short.

Run 36 is the ECO stage of 21d409f on run 30's base database, which
also routes again the nets whose kept wires cross a changed cell, with
chain 12's links buffered; its incremental route ended with no marker,
and ``signoff run --only electrical,slack,clocks,routing`` passed. Its
row gives that run's setup at SS and hold at FF.

Run 37 is ``make signoff`` in a fresh clone of 6092d1a, in one go, the
release run of 1.4. Its layout equals run 36's; its signoff run ended
in SIGNOFF PASS and every project step passed, and its row gives that
run's figures.
