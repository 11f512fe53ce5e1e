..
   =====================================================================
   23_metal_eco.rst    Trial metal-only change on the 1.1 database
   =====================================================================

====================================================
Run 23: trial metal-only change on release 1.1
====================================================

1. Run
======

Run 23 is a metal-only change on run 22's ECO database, released as 1.1,
in a variant of its own (``trial``) that is not released. ``make
metal-eco METAL_ECO_FROM=eco VARIANT=trial
METAL_ECO_EDITS=eco/trial_buffer.tcl METAL_ECO_CORES=8`` copied the
released 6_final.odb and its SDC, and eco/trial_buffer.tcl moved one
load of net11963 (the D pin of u_config.readback_slots[2].entry_q[110])
behind the two INVx2 spares of module spare_m13 in series. The pin was
picked by eco/trial_pick.tcl for its slack (420.6 ps of setup and
92.6 ps of hold with the flow's constraints). The final attempt ran
from commit cfebc18 on 8 threads and took 26.7 min: 19.3 min for the
metal-only session, then the flow's final report and GDS.

The change was judged with ``signoff run signoff/mre_trial.toml --only
frozen,routing,drc,lvs,equiv,slack -j 4 --out build/signoff/trial``.
That configuration adds a ``[frozen]`` table with the released
database as its start and keeps placement, base layers, clock tree,
pins and outline.

2. Attempts
===========

.. table:: Attempts of the trial change

   === ======================================== ================================================
   No. Script                                   Outcome
   === ======================================== ================================================
   1   every wire kept                          stopped on DRT-1231 (u_aligner.cell_rotation[5]
                                                SE) after 742 markers
   2   split-end and trunk-rule nets lose       4,441 markers at the start of the second
       their wires                              iteration, 60% through it after 12 min; ended
                                                with the session, not taken up again
   3   split-end nets lose their wires, trunk   0 markers after three iterations (18.7 min), then
       rule lifted for the route                stopped by the script's own fill check: the new
                                                fill differed from the base's (126 lines)
   4   as 3, fill put back as it was            0 markers (17.5 min), GDS written; signoff failed
                                                frozen alone, on the unmatched except =
                                                ["spare*"]; routing, drc, lvs, equiv and slack
                                                passed (setup +4.96 ps, hold +1.20 ps)
   5   as 4, nets counted by geometry, no       passed the six checks (setup +4.96 ps, hold
       frozen exception                         +1.20 ps); signoff counted 208 nets rerouted,
                                                the 176 trunks among them (below)
   6   as 5, each trunk's wire held aside and   passed, below
       attached again after the route
   === ======================================== ================================================

The causes and fixes are in the Rennes-MRE design review, section 8.

3. Result
=========

The metal-only session of attempt 6 printed:

.. code-block:: text

   metal eco: 54 nets with a split end on a pin lose their wires
   metal eco: after the edit: cells_added 0, cells_removed 0, cells_changed 0
   metal eco: 2 spares used: spare_m13_inv_1 spare_m13_inv_2
   metal eco: rule lifted from 176 trunk nets that keep their wires
   metal eco: detailed route ended with 0 markers, at most 8 iterations
   metal eco: rule put back on 176 trunk nets, and 0 of them keep the router's wire; the others have their released wire again, with its rule records
   metal eco: after the route: cells_added 0, cells_removed 0, cells_changed 0
   metal eco: cells_added     0
   metal eco: nets_rerouted   58 (4 with changed pins, 54 with a split end on a pin, 0 others without wires, 0 others moved by the router)
   metal eco: wires_changed   32 nets with other geometry than at the start; rule lifted from 176 trunk nets, 0 of them with other geometry, 0 without their released wire
   metal eco: time            19.3 min

The router ran three iterations (167, 4 and 0 markers). Of the 58 nets
that it was given, 32 came out with other wires than at the start: the
four nets of the edit (net11963, the two new nets between the spares
and the load, and the tie net spare_m13_zero) and 28 of the split-end
nets.

The signoff run's frozen check gave cells_added 0, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 32, the 32 nets above.
In attempt 5 it had counted 208: the trunks kept their shapes (0 of 176
with other geometry), but the router wrote their wires back without the
rule records, so that DEF gave each trunk segment as TAPER where the
released DEF gives it under the clock_trunk rule:

.. code-block:: text

   released    - clknet_0_clk_regs ( ... ) + USE CLOCK + NONDEFAULTRULE clock_trunk
                 + ROUTED M3 ( 138537 87324 ) ( * 87327 )
   attempt 5   - clknet_0_clk_regs ( ... ) + USE CLOCK + NONDEFAULTRULE clock_trunk
                 + ROUTED M3 TAPER ( 138537 87324 ) ( * 87327 )

Attempt 6 holds a copy of each trunk's wire during the route and
attaches it again afterwards, so its DEF gives the trunks as released
(5,365 TAPER segments in both, those of the other rule nets' pin stubs).

.. table:: Signoff run of the trial change (signoff 1.6d)

   ========= ======= =====================================================
   Check     Result  Note
   ========= ======= =====================================================
   frozen    pass    5 of 5 items: placement, base layers (cells and fill),
                     clock tree, pins and outline as released
   routing   pass    6 of 6 items
   drc       pass    3 of 3 items, on 126 of the die's 630 windows that the
                     check drew; 87,511 markers in 16 rules that signoff
                     does not judge, since stock blocks break them too
   lvs       pass    7 of 7 items
   equiv     pass    6 of 6 items, with scan_en and test_mode at 0
   slack     pass    84 of 84 items; setup +5.00 ps, hold +1.58 ps, as
                     release 1.1's
   ========= ======= =====================================================

The verdict was SIGNOFF PARTIAL, as ``--only`` leaves the other checks
out (runs/23_metal_eco_signoff.txt). The spare check (``make
spare-check`` on attempt 6's final database) passed with its three
failing cases, and listed the two inverters as used:

.. code-block:: text

   used  spare_m13_inv_1              A on net11963, Y loaded (1)
   used  spare_m13_inv_2              A on spare_m13_trial_middle, Y loaded (1)
   PASS  spares_count         every kind has a free spare (free/built: inverter 247/249, ...)
   PASS  spares_coverage      every one of 107,153 placed logic cells within 30 um of a free spare of each kind, worst 27.5 um (and2)

runs/metal_eco_trial.png (``make eco-picture VARIANT=trial
WINDOW=182,22,202,40``) draws, over the trial's metal in grey, the
shapes that the change added in red and those it removed in blue, in a
20 by 18 um window around spare_m13. M6 and M7 did not change there;
M2 and M3 carry most of the change, and one M5 wire runs north.

4. Not run
==========

The trial is not released, so no views, record or full signoff run
were made of it. The other signoff checks (power, ir, clocks,
electrical and the rest) were not run on it.
