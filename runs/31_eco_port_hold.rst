..
   =====================================================================
   31_eco_port_hold.rst    ECO stage with the port hold margin
   =====================================================================

==============================================
Run 31: ECO stage with the port hold margin
==============================================

1. Run
======

Run 31 is the ECO stage of commit 89a24b2 (``make eco VARIANT=eco
ECO_FROM=base``, then ``make views RUN=31``) in a fresh clone, on a
copy of run 30's base database and of the sign-off extraction that run
30 had made of it (``ECO_SPEF``). The base database is the flow's own
result of commit 0b236c8, whose RTL and scripts up to the ECO stage
equal those of 89a24b2. The stage ran from 06:41 to 07:27 and the
views from 07:27 to 07:36, alone on the machine after run 30's
judgement was stopped at 06:55.

2. ECO stage
============

The stage's first lines equal run 30's, so its input was the same.
The port margin of 10 ps put 15 more cells on port paths (56 new or
resized cells against 41), and the route of 1,294 nets then left hold
at FF positive:

.. code-block:: text

   eco: before                 setup slow   -2.19 ps on   1, setup fast  156.35 ps on   0, hold slow   -3.35 ps on   3, hold fast   -4.00 ps on  22
   eco: after hold repair      setup slow    9.59 ps on   0, setup fast  156.35 ps on   0, hold slow    7.11 ps on   0, hold fast    3.04 ps on   0
   eco: 56 new, resized or moved cells (0 moved)
   eco: incremental route of 1294 nets, guides cleared on 105785 routed nets
   eco: incremental route ended with 0 markers
   eco: after incremental route setup slow   -7.20 ps on   2, setup fast  157.24 ps on   0, hold slow    8.35 ps on   0, hold fast    0.56 ps on   0
   eco: 24 cells swapped to a faster Vt
   eco: 2 cells swapped to a slower Vt, 0 swaps taken back for setup
   eco: Vt step after          setup slow    6.83 ps on   0, setup fast  157.24 ps on   0, hold slow    8.35 ps on   0, hold fast    2.46 ps on   0

.. table:: ECO stage of runs 30 and 31

   ============================ ============ ============
   Figure                       Run 30       Run 31
   ============================ ============ ============
   Cells added or resized       41           56
   Nets routed again            1,078        1,294
   Detailed route               38.0 min     30.6 min
   Hold at FF after the route   -1.81 ps     +0.56 ps
   Setup at SS after Vt step    +8.99 ps     +6.83 ps
   Hold at FF after Vt step     -1.81 ps     +2.46 ps
   ============================ ============ ============

3. Sign-off
===========

Run 31's views were kept (commit ac2e0c4), the record was renewed from
its database (``signoff run --record --only
placement,slack,power,routing``, commit 9efa4e0), and the steps of
``make signoff-judged`` then ran on the database in the same clone
checked out at 9efa4e0, with ``--release`` given to the signoff run on
10 jobs (runs/31_signoff.txt). The views step was left out, because
the views had been built from the same database at 07:36. The signoff
run took 25 min and failed one check:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  slack        84 of 84 items passed, 635 s
   PASS  gatesim      24 of 24 items passed, 751 s
   PASS  mutants      2 of 2 items passed, 1257 s
   FAIL  clocks       30 of 32 items passed, 1310 s
           fail port_skew/capture/SS/clk: 0.073977 ns (at most 0.05), u_header.entry[5].port_q[7]$_DFF_P_/CLK at 0.4268, mean 0.3528; 1 of 1112 port registers over
           fail port_skew/capture/TT/clk: 0.054928 ns (at most 0.05), u_header.entry[5].port_q[7]$_DFF_P_/CLK at 0.3189, mean 0.264; 1 of 1112 port registers over
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL mre (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, faults

u_header.entry[5].port_q[7] is the last flop of scan chain 12, whose
QN drives scan_out[12] through the chain's AND2 with test_mode, so it
is a port register in the test modes. Its clock pin hangs on
clknet_split_19, a split leaf net of the branch behind the gate of
template entry 5, and arrives 74 ps after the mean of the 1,112 port
registers at SS. Release 1.3.1's layout ended its chains elsewhere and
read 40.9 ps. The scan stitch picks each chain's last flop by
location, and no step of the flow looks at the clock of the flops that
drive scan_out, so the miss follows the placement. It is listed in
signoff/pending. A fix belongs in the stitch or the tree (a chain end
on a flop of the free tree, or that flop's clock taken from a leaf
nearer the mean) and needs a new run; it was not tried.

.. table:: Sign-off figures of run 31 against release 1.3.1

   =========================== ============== ==============
   Figure                      Run 31         1.3.1 (run 29)
   =========================== ============== ==============
   Setup at SS                 +4.844 ps      +4.998 ps
   Setup at TT, FF             +115.5, +157.2 +121.5, +161.8
   Hold at FF                  +2.455 ps      +1.653 ps
   Hold at TT, SS              +7.4, +8.4 ps  +8.3, +11.1 ps
   Port register skew          74.0 ps        40.9 ps
   Clock slew at TT            43.1 ps        43.2 ps
   Cells                       108,372        109,228
   Hold cells                  5,609          5,696
   Clock cells                 3,932          3,908
   SLVT share                  4.8%           5.8%
   Power at TT                 123.1 mW       123.9 mW
   Static IR at the workload   1.82%          1.83%
   Hand-off IR, VDD and VSS    1.52%, 1.99%   1.55%, 2.00%
   =========================== ============== ==============

4. Project steps
================

.. table:: Project steps on run 31's database

   ============== ============ =====================================================
   Step           Result       Note
   ============== ============ =====================================================
   final checks   pass         SLVT 4.8%, utilization 56.5%
   project checks fail, 3 of 5 the reset X check on the RTL and its case: Icarus
                  then pass,   stopped on the walker's concurrent assertion
                  5 of 5       (``sorry: concurrent_assertion_item not
                               supported``); passed after commit 4f9dbd2 builds
                               with supported assertions only
   spare check    pass, 4 of 4 2,075 free in 83 modules, worst 27.8 um (and2)
   ir report      pass         hand-off VDD 1.52%, VSS 1.99% at 153.8 mW
   ir cases       pass, 3 of 3 after the signoff run
   view checks    pass, 4 of 4 model against the block +4.7 ps at most on clk
                               ports (0.47%)
   ============== ============ =====================================================

The project checks ran again at commit 4f9dbd2 on the same database,
alone: scan flush on 16 chains of 19,402 flops, the per-walk bit
u_walker.uncorrectable_seen_q among them (4,102 bits), the reset X check
on RTL and netlist, and the TAP and BIST bench with 31 checks on the
final netlist, the sweep across a core reset included, and their cases
(runs/31_signoff.txt).

5. Not run or open
==================

* The release run of 1.4, ``make signoff`` in one go in a fresh clone
  with run 31's views, was not made. Run 31's database comes from two
  clones (0b236c8 to the routed base, 89a24b2 for the ECO stage) whose
  RTL and flow equal main's, and the judgement ran its steps by hand
  without the views step.
* The port register skew in capture mode (section 3).
* The git checkout of the clone moved from 9efa4e0 to 4f9dbd2 during
  the signoff run, for the second project checks. Only
  scripts/reset_x.sh differs, which the signoff command does not read.
