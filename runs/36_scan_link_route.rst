..
   =====================================================================
   36_scan_link_route.rst    ECO stage with buffered scan links, routed
   =====================================================================

======================================================
Run 36: ECO stage with buffered scan links, routed
======================================================

1. Cause of run 35's short
==========================

Run 35's incremental route kept one short on M2 from its 7th
iteration to its 45-minute bound (runs/35_scan_link_buffers.rst). Its
marker report at iteration 10 named it, and its edited database
(6_0_eco_edited.odb) was read in a session of its own:

.. code-block:: text

   violation type: Short
     srcs: net:_081667_ net:scan_end_link23746
     bbox = (260.1310, 84.1860) - (260.1590, 84.2040) on Layer M2
   scan_end_buffer23747 BUFx4f_ASAP7_75t_R MX PLACED 259.794 83.97 260.226 84.24
     Y scan_end_link23746

The short lies on the output pin of the buffer that drives chain 12's
new link to scan_out_gate_12, placed beside u_header.parse_bytes[142].
Two nets that keep their wires run over that pin on M2: net14686,
whose segment from x = 259.848 to 261.918 um at y = 84.006 um passes
over the cell while its nearest pin lies 4 um away, and _081667_.
Neither has a pin on the buffer or on the cells beside it, so the
stage did not route them again. The incremental route clears the
guides of every net that keeps its wire, and cannot move such a wire;
the short therefore stayed.

Commit 21d409f adds wires_over_cells (flow/scripts/kept_wires.tcl): the
ECO stage also routes again every net whose kept wire crosses a new,
resized or moved cell with an M1 or M2 segment or a via whose bottom
layer is M1 or M2. On run 35's edited database, with the two buffers
as the changed cells, it named net14686 and _081667_ and no other net,
in 9 s.

2. Run
======

Run 36 is the ECO stage of commit 21d409f (``make eco VARIANT=eco
ECO_FROM=base``, then ``make views VARIANT=eco RUN=36``) in the clone
of runs 32 to 35, on the same copy of run 30's base database and of its
sign-off extraction. The stage ran from 17:36 to 18:13 and the views from 18:16 to
18:22. ``signoff run signoff/mre.toml --only
electrical,slack,clocks,routing`` on 8 jobs judged its database from
18:16 to 18:43. The views were kept in commit 6092d1a.

3. ECO stage
============

The stage's lines up to the route equal run 35's, the two buffered
links among them. The new test added 28 nets:

.. code-block:: text

   eco: 59 new, resized or moved cells (0 moved)
   eco: 594 cells beside them, 28 more nets whose wires cross a changed cell, 1176 nets to route again, 1117 wires removed
   eco: incremental route of 1415 nets, guides cleared on 105667 routed nets
   eco: incremental route ended with 0 markers
   eco: after incremental route setup slow   -4.10 ps on   2, setup fast  157.21 ps on   0, hold slow    7.72 ps on   0, hold fast    1.12 ps on   0
   eco: Vt step after          setup slow    9.27 ps on   0, setup fast  157.21 ps on   0, hold slow    7.72 ps on   0, hold fast    2.08 ps on   0

The incremental route left 6,466, 327, 115, 24, 6, 6 and 1 violations
after iterations 0 to 6, one until iteration 10, and none after
iteration 11, in 24.0 min (run 33: 32.2 min). The Vt step swapped 26
cells to a faster Vt on 3 setup endpoints under 5 ps and 2 cells to a
slower Vt on 2 hold endpoints under 2 ps.

4. Sign-off
===========

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 354 s
   PASS  slack        84 of 84 items passed, 356 s
   PASS  routing      6 of 6 items passed, 687 s
   PASS  clocks       32 of 32 items passed, 1578 s
   figures: wire_length_um=9.3692e+05 period_ns=1 setup_slack_ns=0.009275 hold_slack_ns=0.002082

Setup is +9.3 ps at SS and hold +2.1 ps at FF. The worst slew at SS is
298.8 ps against 320, on the SI pin of u_header.parse_done_cursor[2]
(run 34: 371 ps on chain 12's unbuffered links). The port register
skew in capture mode is 29.7 ps at SS, the clock slew at TT 43.1 ps.

5. Not run
==========

The other checks of sign-off and the project steps were not run on run
36's database. Run 37, the release run of commit 6092d1a in a fresh
clone, builds the same stage from the RTL and judges all of it.
