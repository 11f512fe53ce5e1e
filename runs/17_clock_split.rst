..
   =====================================================================
   17_clock_split.rst    Trial to the clock tree: long flop nets split
   =====================================================================

===================================================
Run 17: long clock nets to flip-flops, split
===================================================

1. Run
======

Run 17 is ``make cts`` in a fresh clone of a0d5cf9 with the tree
stage's script of the next commit (flow/scripts/cts_repair.tcl), which
puts the flops of every tree net that spans 60 um or more on new leaf
buffers, one for each cluster of flops within 20 um, and keeps the trunk
rule off every net that drives flops. It stopped after the tree, as
planned. Everything before the tree equals run 16.

2. Result
=========

.. code-block:: text

   cts: 18 long flop nets split onto 34 leaf buffers
   cts: 298 non-leaf clock nets under 40.0 um keep the default rule
   cts: double spacing on 162 trunk nets

All 18 split nets belong to the gated branches
u_header.entry[0..7].template_clock, the branch of run 16's clocks miss.
Slack after the tree's repair is unchanged (setup +2.30 ps, hold
-0.59 ps, 2,453 hold cells against 2,441).

``make clock-slew`` reads the slew at every register clock pin at the
slow corner with placement parasitics:

.. table:: Register clock pin slew after the tree, slow corner, estimate

   ====================== ========================== ========================
   Figure                 Run 16                     Run 17
   ====================== ========================== ========================
   Worst                  102.1 ps, u_header.entry   69.0 ps, u_payload.low_q
                          [2].port_q[1]              [360]
   Pins over 60 ps        65                         1
   Pins over 80 ps        62                         0
   Pins over 100 ps       7                          0
   ====================== ========================== ========================

Run 16's worst pin here is the one that sign-off's clocks check named at
146.5 ps at TT on the routed block, so the estimate ranks the tree, but
it reads lower than sign-off: routing and extraction were not run, and
whether run 17's tree meets 60 ps at TT after routing is not known. The
one pin over 60 ps (u_payload.low_q[360]) was not traced.
