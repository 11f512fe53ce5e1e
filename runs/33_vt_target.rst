..
   =====================================================================
   33_vt_target.rst    ECO stage with the Vt step's setup target
   =====================================================================

=================================================
Run 33: ECO stage with the Vt step's setup target
=================================================

1. Run
======

Run 33 is the ECO stage of commit 7913eb9 (``make eco VARIANT=eco
ECO_FROM=base``, then ``make views``) in the clone of run 32, on the
same copy of run 30's base database and of its sign-off extraction.
The stage ran from 11:04 to 11:53 and the views to 12:01. ``signoff
run signoff/mre.toml --only slack,clocks`` on 6 jobs judged its
database from 11:55, beside the first stages of run 34 and a CI run.
The views' manifest was written again with the run's name (``manifest.py
write --run 33``) and the views were kept in commit 3101054. Those views
are not run 33's: ``make views`` was given no ``VARIANT=eco`` and wrote
them from the base database (runs/34_release.rst, section 2).

Commit 7913eb9 changes only the Vt step after the route: it acts on
setup paths under ECO_SETUP_TARGET, 5 ps at the slow corner, in place
of 0 ps (runs/32_scan_ends.rst, section 4). The routed database before
the step is now kept as 6_0_eco_routed.odb.

2. ECO stage
============

The stage's lines up to the route equal run 32's, the scan-end step's
among them, and the route ended as run 32's did (0 markers, setup
-4.55 ps at the slow corner on 2 endpoints, hold +2.10 ps at the fast
corner). The detailed route took 32.2 min. The Vt step then read 3
endpoints under 5 ps and swapped 26 cells in one round:

.. code-block:: text

   eco: Vt step before         setup slow   -4.55 ps on   2, setup fast  157.24 ps on   0, hold slow    8.55 ps on   0, hold fast    2.10 ps on   0
   eco: setup round 1, 3 setup endpoints under 5 ps, 26 swaps
   eco: 26 cells swapped to a faster Vt
   eco: 0 cells swapped to a slower Vt, 0 swaps taken back for setup
   eco: Vt step after          setup slow    9.13 ps on   0, setup fast  157.24 ps on   0, hold slow    8.55 ps on   0, hold fast    2.10 ps on   0

3. Sign-off
===========

.. code-block:: text

   PASS  slack        84 of 84 items passed, 460 s
   PASS  clocks       32 of 32 items passed, 2148 s
   figures: period_ns=1 setup_slack_ns=0.009129 hold_slack_ns=0.002102

Setup is +9.1 ps at SS and hold +2.1 ps at FF in every mode. Sign-off
and the route session read the worst setup path within 0.1 ps of each
other this time. The port register skew in capture mode is 29.6 ps at
SS, 19.5 ps at TT and 14.4 ps at FF, as in run 32, and the clock slew
at TT 43.0 ps.

4. Not run
==========

The other checks of sign-off and the project steps were not run on run
33's database. Run 34, the release run of commit 3101054 in a fresh
clone, builds the same layout from the RTL and judges all of it.
