..
   =====================================================================
   35_scan_link_buffers.rst    ECO stage with buffered scan links
   =====================================================================

===========================================
Run 35: ECO stage with buffered scan links
===========================================

1. Run
======

Run 35 is the ECO stage of commit c135353 (``make eco VARIANT=eco
ECO_FROM=base``) in the clone of runs 32 and 33, on the same copy of
run 30's base database and of its sign-off extraction, from 15:20. The
commit puts a BUFx4f beside the driver of any new scan link that
reaches over 20 um (runs/34_release.rst, section 2). The clone was
moved to commit 4ccace7 at 15:50, during the stage; that commit changes
only the manifest script, the Makefile's views-keep target, a case and
documents, none of which the stage reads after it started.

2. ECO stage
============

The step buffered chain 12's two new links, and none of chains 8 and
9, whose moved flops lie within 2 um of the old ends:

.. code-block:: text

   scan ends: u_header.parse_bytes\[142\]$_DFF_P_/SI buffered beside u_header.entry\[5\].port_q\[7\]$_DFF_P_, 111.1 um away
   scan ends: scan_out_gate_12/A buffered beside u_header.parse_bytes\[142\]$_DFF_P_, 110.9 um away
   eco: after hold repair      setup slow    9.59 ps on   0, setup fast  156.35 ps on   0, hold slow    7.11 ps on   0, hold fast    3.04 ps on   0
   eco: 59 new, resized or moved cells (0 moved)
   eco: 594 cells beside them, 1148 nets to route again, 1089 wires removed
   eco: incremental route of 1387 nets, guides cleared on 105695 routed nets

The slack lines up to the route equal run 33's: the stage reads the
new links with wire load models, so it sees no change in their
timing. The incremental route went from 6,226 violations to 16 in six
iterations and to one short on M2 in the 7th, which it kept through
the 15th; the stage stopped it at its 45-minute bound. Run 33's route
of 1,338 nets had ended with no marker in 32 min. The fallback, a full
route of the block in a new session from the edited database, started
at 16:09; its iterations 0 to 2 left 45,582, 6,286 and 4,061
violations, the last at 16:53. Where the short lies was not read.

3. Not run or open
==================

* The full route, the Vt step, the views and any judgement of run 35
  had not ended when this record was written, and were not kept. The
  stage is to be made again in a later run.
* The place of the M2 short, and whether the new buffers cause it
  (read in runs/36_scan_link_route.rst, section 1).
