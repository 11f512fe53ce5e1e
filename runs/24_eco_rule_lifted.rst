..
   =====================================================================
   24_eco_rule_lifted.rst    ECO route with the trunk rule lifted
   =====================================================================

====================================================================
Run 24: ECO route of run 22's edits with the trunk rule lifted
====================================================================

1. Run
======

Run 24 is one incremental route session of the ECO stage
(``eco_route.tcl``, ``ECO_ROUTE_MODE=incremental``, 16 iterations at
most) on a copy of run 22's edited database (``6_0_eco_edited.odb`` and
``6_1_fill.sdc`` of the variant ``eco``), on 8 threads, from commit
c207e70. It was started by hand with the make target's arguments, as a
variant of its own, so that run 22's files stayed as they were.

In that commit the stage kept the wires of the nets with the clock
trunk's non-default rule and lifted the rule for the detailed route
(``lift_rules`` in kept_wires.tcl), in place of removing those wires
as run 22 did. The trial metal-only change (run 23) had routed clean
that way, and the trunks would have kept the clock arrivals that hold
was closed on.

2. Result
=========

.. code-block:: text

   eco: 65 nets with a split end on a pin lose their wires, and 154 nets keep theirs with their non-default rule lifted for the route
   eco: incremental route of 5892 nets, guides cleared on 102094 routed nets
   eco: detailed route                 23.9 min
   eco: incremental route ended with 0 markers
   eco: after incremental route setup slow    2.96 ps on   0, setup fast  163.50 ps on   0, hold slow    3.36 ps on   0, hold fast  -15.76 ps on  25

.. table:: Run 22's route and run 24's on the same edited database

   ======================= ================== ==================
   Figure after the route  Run 22 (removed)   Run 24 (lifted)
   ======================= ================== ==================
   Nets routed             6,046              5,892
   Markers                 0                  0
   Time                    29.5 min, 14 thr.  23.9 min, 8 thr.
   Setup, SS               +5.00 ps           +2.96 ps
   Hold, SS                +7.97 ps           +3.36 ps
   Hold, FF                -9.80 ps           -15.76 ps on 25
   ======================= ================== ==================

The figures are the stage's own, on its extraction after the route with
sign-off's via resistances. The worst hold path is a scan shift path
inside ingress slot 0 (u_ingress.slots[0].beat_q[107] to the SI pin of
beat_q[225]), whose capture clock arrives 81 ps after its launch clock
(221.3 ps against 302.7 ps): the gated branch of slot 0 that the
README lists as built unbalanced.

3. Decision
===========

Lifting the rule kept every trunk shape but let the 5,892 new wires come
to the default spacing from the trunks, and both slow-corner setup and
fast-corner hold came out worse than with the trunks routed again under
their rule. The ECO stage therefore removes the trunk wires again (commit
e0ad756), and the release run of 1.2 (run 25) was started again from
that commit. The metal-only ECO, which routes some 60 nets, keeps the
lifted rule; its slack is judged by its own signoff run (run 23).

The Vt step was not run on run 24's database, so whether its swaps
would have mended -15.76 ps is not known.
