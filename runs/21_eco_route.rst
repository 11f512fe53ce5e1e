..
   =====================================================================
   21_eco_route.rst    Incremental ECO route on run 19's database
   =====================================================================

===================================================
Run 21: incremental ECO route on run 19's database
===================================================

1. Run
======

Run 21 is the ECO stage of release 1.1 on a copy of run 19's base
database (its results, reports and logs), with sign-off's SS and FF
extraction of that database (``ECO_SPEF``). The stage now runs in
sessions of its own. ``eco.tcl`` repairs and legalizes, removes the
wires of the changed nets, runs the incremental global route and writes
``6_0_eco_edited.odb``. ``eco_route.tcl`` then routes that database in a
new session, and only the nets without wires unless it fails. The edit
session ran on 8 threads, the route sessions on the thread counts given
below. The route sessions were started one at a time by hand, with the
make target's arguments, so that a failed attempt would not fall back
to the full route.

The edit session repeated run 19's ECO session figure for figure:

.. code-block:: text

   eco: before                 setup slow  -10.71 ps on   1, setup fast  160.06 ps on   0, hold slow  -16.70 ps on   6, hold fast  -15.94 ps on 148
   eco: after setup repair     setup slow    9.46 ps on   0, setup fast  160.06 ps on   0, hold slow  -16.70 ps on   6, hold fast  -15.94 ps on 148
   eco: after Vt swaps         setup slow    9.46 ps on   0, setup fast  160.06 ps on   0, hold slow    1.93 ps on   0, hold fast    0.10 ps on   0
   eco: 3103 cells beside them, 4455 nets to route again, 4232 wires removed
   eco: 4460 nets to route, 0 without guides
   eco: edited database written         3.9 min

The Vt step now reads its extraction for each corner. Run alone on the
same database and extraction (the session of ``ECO_SCRIPT=eco_vt``, on
2 threads), it read the edit session's first line to the hundredth of a
picosecond:

.. code-block:: text

   eco: Vt step before         setup slow  -10.71 ps on   1, setup fast  160.06 ps on   0, hold slow  -16.70 ps on   6, hold fast  -15.94 ps on 148

2. DRT-1231
===========

The first route session, with every kept wire's guides cleared as
before, stopped a quarter of the way through the first iteration,
15.4 min after it started on 8 threads:

.. code-block:: text

   eco: incremental route of 4460 nets, guides cleared on 103050 routed nets
   [ERROR DRT-1231] Pin u_payload.younger_packet_q\[6\]$_DFF_P_/SE does not have access point

The router raises DRT-1231 in ``FlexDRWorker::initNet_term_helper``
(src/drt/src/dr/FlexDR_init.cpp) when a pin that a worker has taken
into a net has no access point inside the worker's route box. In the
first iteration of an incremental route every worker builds every net
that keeps its wire from that wire (``initNets_searchRepair``), and a
pin is taken in wherever a truncated wire end or a via of the net inside
the route box touches one of its shapes. Guides are not read on that
path, and nets with wires are not ripped up in that iteration, so the
cleared guides do not cause the stop, and the stop comes before any
routing.

The stopped pin belongs to a flop that the ECO did not touch, on the
kept scan-enable net net15676. The SE pin of SDFHx1 carries an M2 bar
from x = 46.867 to 47.885 um at y = 63.225 um. The flow's route split
the net's M2 wire over that bar at x = 47.880 um, the edge of one of
its workers, and wrote both pieces with a truncated end there:

.. code-block:: text

   PATH M2 (47.853 63.225 ext 0) (47.880 63.225)
   PATH M2 (47.880 63.225 ext 0) (48.249 63.225) VIA23

47.880 um is 84 gcells of 0.570 um, the left edge of a worker of the
first iteration (7 gcells, 3.990 um). That worker finds the truncated
end on the pin, and DRT-1231 says that none of the pin's access points
lies inside it. The database records the pin's preferred access point
at x = 46.881 um, and the pin's own V1 cuts stand at 46.881 and
47.871 um, all left of the edge. The SE pin of u_payload.low_q[316],
where run 16 first stopped, has the same M2 bar in run 19's database.
Run 16's own database was not read.

The edited database holds 19,055 truncated wire ends on pins of their
own nets. 51 of them lie on a gcell line: 12 on flop pins (SE, SI and
D) and 39 on macro pins.

3. Markers of kept trunk wires
==============================

With the nets of such wires routed again (63 nets, as the route
session counts them), the second session passed the first iteration,
but its markers stopped falling at 595:

.. table:: Markers after each iteration, second route session (8 threads)

   ========= ======= ======= ===== ===== ===== =====
   Iteration 0       1       2     3     4     5
   ========= ======= ======= ===== ===== ===== =====
   Markers   9,971   1,016   779   607   595   595
   ========= ======= ======= ===== ===== ===== =====

594 of the 595 markers in the iteration-5 report are M2 spacing between
a net with the clock_trunk rule and a rail, for example:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:clknet_7_40__leaf_clk_regs net:VSS
           bbox = (17.3020, 121.5090) - (17.3390, 121.5360) on Layer M2

They lie on 156 of the block's 173 nets with that rule, all of which
kept their wires. The router tapers such a net to the default rule at
its pins, but its reader of the database's wires
(``io::Parser::updateNetRouting``) marks no wire as tapered, so the kept
stubs are checked at the rule's double spacing beside the rails. Five
iterations did not clear them, and the session was stopped in its
seventh.

4. Fix
======

Before the route, ``eco_route.tcl`` removes the wires of two groups of
kept nets, which are then routed again on the guides of the edited
database:

* every net with a truncated wire end on a gcell line over one of its
  own pins (63 nets),
* every net with a non-default rule (173 nets).

The checks read every kept wire with the database's wire decoder and
took 0.4 min on the edited database:

.. code-block:: text

   eco: 63 nets with a split end on a pin and 159 nets with a non-default rule lose their wires
   eco: incremental route of 4682 nets, guides cleared on 102828 routed nets

Fourteen of the 173 nets with the rule were already among the changed
nets. The route session that carries both fixes was started on 6
threads and stopped from outside in its pin access, when the machine's
routing lock was taken for the release run. It waits for the lock
again.

5. Result
=========

The table compares the ECO stage's detailed route on run 19's database
as run 19 built it with the route sessions of this run. Slack is the
session's own, with the flow's constraints, after the route.

.. table:: Detailed route of run 19's ECO edits

   ======================== ================= ================= =================
   Figure                   Run 19, full      Run 21, first     Run 21, second
                            route             session           session
   ======================== ================= ================= =================
   Nets routed              all (103,050      4,460             4,523
                            wires removed)
   Threads                  14                8                 8
   End                      0 markers         DRT-1231 in       595 markers,
                                              iteration 0       stopped in
                                                                iteration 7
   Detailed route time      43.2 min of the   15.4 min session  48.1 min session
                            session
   Setup, slow corner       +2.47 ps          not reached       not reached
   Hold, slow corner        +2.06 ps          not reached       not reached
   Hold, fast corner        +0.14 ps          not reached       not reached
   ======================== ================= ================= =================

Run 19's session printed no setup at the fast corner.

6. Not run
==========

The incremental route with both fixes has not yet ended on run 19's
database, so its markers, time and slack are not known, nor whether the
Vt step then reads the route session's figures. The fallback of
``make eco`` was run only with stand-in sessions (a DRT-1231 line, an
exit without an error line, the time limit, and a failing full route).
A full route in its own session from the edited database was not run
here. No route was run with the guides of the kept nets left in place.
The stage has not run in a ``make signoff``, and the final report,
GDS and sign-off of an incremental ECO database were not made.

7. Outcome in the release run
=============================

The stage with both fixes ran next in the release run of 1.1 (run 22,
runs/22_release.rst), on that run's own database: 65 nets with a split
end and 154 nets with a non-default rule lost their wires, 6,046 nets
were routed incrementally on 14 threads, and the route ended with 0
markers after 29.5 min, so the fallback was not taken.
