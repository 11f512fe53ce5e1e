..
   =====================================================================
   32_scan_ends.rst    ECO stage with the scan-end step
   =====================================================================

==========================================
Run 32: ECO stage with the scan-end step
==========================================

1. Run
======

Run 32 is the ECO stage of commit 705647f (``make eco VARIANT=eco
ECO_FROM=base``, then ``make views RUN=32``) in a fresh clone, on a
copy of run 30's base database and of the sign-off extraction that run
30 had made of it (``ECO_SPEF``), as run 31 was. The base database is
the flow's own result of commit 0b236c8, whose RTL and scripts up to
the ECO stage equal those of 705647f. The stage ran from 09:48 to
10:43 and the views to 10:52. ``signoff run signoff/mre.toml --only
slack,clocks`` on 6 jobs then judged its database from 10:46 to 11:27.

The commit adds one step to the ECO stage (flow/scripts/scan_ends.tcl,
Rennes-MRE block specification, section 8.3). In capture mode the flop
at a chain's end drives scan_out through the chain's AND2 with
test_mode, so it is a port register and its clock must arrive within
50 ps of the port registers' mean. The stitch orders the chains before
the tree is built. The step runs after the stage reads sign-off's
parasitics and before its repairs. It traces each chain back from its
gate. A chain whose end flop is clocked more than 25 ps from the mean
arrival of the functional port registers at the slow corner takes a
flop from its last 256: the one nearest the old end among those within
12.5 ps of the mean. That flop moves to the end, and its two neighbours
are joined.

2. Scan ends
============

The flow's mean (1,084 registers that capture from the ingress inputs
and egr_ready or launch to an output other than scan_out) came to
380.0 ps, against sign-off's 352.8 ps over its 1,112 registers of
capture mode. The two timers differ in settings that were not
compared; the step reads offsets from the mean in its own timer only.
Three chains moved their ends:

.. code-block:: text

   scan ends: port registers' mean clock arrival 380.0 ps over 1084 registers, bound 25.0 ps
   scan ends: chain  8 ends on u_header.entry\[1\].template_q\[96\]$_DFF_P_ at +1.4 ps in place of u_header.entry\[4\].template_q\[96\]$_DFF_P_ at +27.5 ps (83 from the end, 1.2 um away)
   scan ends: chain  9 ends on u_header.header_data\[32\]$_DFF_P_ at -10.0 ps in place of u_header.entry\[5\].template_q\[32\]$_DFF_P_ at +27.7 ps (212 from the end, 1.6 um away)
   scan ends: chain 12 ends on u_header.parse_bytes\[142\]$_DFF_P_ at +2.8 ps in place of u_header.entry\[5\].port_q\[7\]$_DFF_P_ at +75.6 ps (255 from the end, 111.1 um away)

Chain 12's old end lies 111 um west of the rest of its last 256 flops,
so its two new links are long. The stage's slew repair buffered them,
and its hold repair then mended 24 endpoints at FF down to -8.05 ps,
against 22 down to -4.00 ps before the step. A window of 64 flops, the
step's first draft, found no flop within 12.5 ps of the mean for chain
12. On run 31's database it chose a flop at +23.9 ps, 145 um away.

3. ECO stage
============

.. code-block:: text

   eco: before                 setup slow   -2.19 ps on   1, setup fast  156.35 ps on   0, hold slow   -3.35 ps on   3, hold fast   -4.00 ps on  22
   eco: after design repair    setup slow    0.78 ps on   0, setup fast  156.35 ps on   0, hold slow   -3.35 ps on   3, hold fast   -8.05 ps on  24
   eco: after hold repair      setup slow    9.59 ps on   0, setup fast  156.35 ps on   0, hold slow    7.11 ps on   0, hold fast    3.04 ps on   0
   eco: 57 new, resized or moved cells (0 moved)
   eco: incremental route of 1338 nets, guides cleared on 105742 routed nets
   eco: incremental route ended with 0 markers
   eco: after incremental route setup slow   -4.55 ps on   2, setup fast  157.24 ps on   0, hold slow    8.55 ps on   0, hold fast    2.10 ps on   0
   eco: setup round 1, 2 setup endpoints under 0 ps, 24 swaps
   eco: Vt step after          setup slow    2.33 ps on   0, setup fast  157.24 ps on   0, hold slow    8.55 ps on   0, hold fast    2.10 ps on   0

The detailed route took 35.0 min and ended with no marker.

4. Sign-off
===========

.. code-block:: text

   FAIL  slack        81 of 84 items passed, 528 s
           fail setup/func/SS: -0.000602 ns (at least 0), scan_in[4] to u_config.readback_slots[2].entry_q[9]$_DFF_P_/SI; 1 of 40769 endpoints miss, by 0.000602 ns in all
           fail setup/capture/SS: -0.000602 ns (at least 0), scan_in[4] to u_config.readback_slots[2].entry_q[9]$_DFF_P_/SI; 1 of 40766 endpoints miss, by 0.000602 ns in all
           fail setup/mbist/SS: -0.000602 ns (at least 0), scan_in[4] to u_config.readback_slots[2].entry_q[9]$_DFF_P_/SI; 1 of 40769 endpoints miss, by 0.000602 ns in all
   FAIL  clocks       32 of 33 items passed, 2440 s
           fail pending/port_skew/capture/*: nothing fails under the pending row mre:clocks:port_skew/capture/*: remove the row

The port register skew in capture mode is 29.6 ps at SS, 19.5 ps at TT
and 14.4 ps at FF, equal to the functional mode's, on the same flop
(u_cursors.entry[3].first_cell_q[0] at SS). No chain end is the worst
port register any more. The clocks check failed only on the pending
row of run 31's miss, which commit 705647f still held. Hold is +2.1 ps
at FF and +8.6 ps at SS.

Setup at SS missed by 0.6 ps on the path from scan_in[4] into the SI
pin of chain 4's first flop, the worst path of run 31 too (+4.8 ps
there). Chain 4 did not change. The path runs through two hold cells,
HB4xp67 in RVT, that take 175 and 279 ps at SS. The second drives
12.4 fF with a slew of 296 ps. The path keeps 163 ps of hold at FF in
every mode. A session on sign-off's parasitics swapped each cell in
turn: one of them in LVT gave +51 to +70 ps of setup at SS and kept
145 to 148 ps of hold at FF. The route session's extraction read the
stage's worst path at +2.3 ps after the Vt step, which acts only on
paths under 0 ps. Sign-off read 2.9 ps less here, and 2.0 ps less in
run 31. Commit 7913eb9 therefore lets the Vt step act on paths under
ECO_SETUP_TARGET, 5 ps at the slow corner. A swap is still taken back
where it leaves less than 5 ps of hold on the cell's output. Why the
base's hold repair put 454 ps of delay cells on a port path with
163 ps of hold to spare was not read.

``make scan-flush`` on run 32's database passed: 16 chains of 1,212 or
1,213 flops, 4,102 bits.

5. Not run or open
==================

* Run 32's views and database were not kept. Run 33 made the ECO stage
  again with the Vt target.
* The other checks of sign-off and the project steps were not run on
  run 32's database.
