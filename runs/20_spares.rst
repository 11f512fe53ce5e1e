..
   =====================================================================
   20_spares.rst    Trial to global route: spare modules
   =====================================================================

=======================================
Run 20: spare modules to global route
=======================================

1. Run
======

Run 20 is ``make cts`` and ``make do-5_1_grt`` in a fresh clone of
commit b2c68ba, on 8 threads, with the spare modules of that commit:
83 modules of 20 cells (one cell of the and2, or2, aoi22, oai22 and
mux kinds each). It ran beside the ECO route trial of run 21 and the
spare check's development, so its stage times are not comparable with
run 19's. It was stopped after the global route, since the release run
(run 22) builds the same stages again with the final module of 25
cells.

The placement hook reported the modules as below.

.. code-block:: text

   spares: 83 modules, 63 on the lattice and 20 where it left samples uncovered
   spares: 1660 cells in 83 modules, 1494 marked do-not-touch, flops on clk

2. Results
==========

The table below sets run 20 beside run 19 (release 1.0, no spares),
stage by stage. Slack is the flow's own at the slow corner for setup
and at the fast corner for hold.

.. table:: Run 20 against run 19

   ================================== ============ ============
   Figure                             Run 19       Run 20
   ================================== ============ ============
   Setup after resizing               +3.17 ps     +3.17 ps
   Setup after the tree's repair      -2.91 ps     +2.06 ps
   Hold after the tree's repair       -0.58 ps     -1.00 ps
   Hold cells of the tree stage       2,906        2,920
   Long flop nets split in the tree   25 on 46     25 on 44
   Global route overflow              0            0
   Global route wirelength            1,133,088 um 1,135,926 um
   Setup after global-route repair    +25 ps       +25.18 ps
   Hold cells of the global route     2,882        3,397
   ================================== ============ ============

The 166 spare flops joined the tree as sinks, and the tree and its
repair behaved as in run 19. The global route had no overflow, and its
wirelength grew 0.25%. Setup and hold were repaired to their margins
(25 ps and 10 ps). The global route inserted 515 more hold buffers than
run 19's, from the same kinds of endpoints (scan inputs and macro write
data); that is 0.5% of the cells and was not traced further.

The spare check of section 8.6 of the specification, run on the
placement and on the tree of run 20, passed with every logic cell
within 26.5 um (placement) and 27.2 um (after the tree) of a spare of
each kind. CI's stage and floorplan checks passed on the globally
placed database, and ``signoff run --early`` on a trial placement with
the same script passed lock, placement, crossings, exceptions,
constrained and sdc in all four modes.

3. Not run
==========

Detailed routing, the ECO stage and sign-off were not run on run 20.
The netlist checks structure, equiv, rtl, crossings and gatesim were
run on run 19's final database with the 83 modules of 20 cells added
by the script of commit b2c68ba (not placed legally, since those checks
read only the netlist), and all passed. The module of 25 cells that the
release carries was checked on run 19's placement only (specification,
section 8.5) before the release run.
