..
   =====================================================================
   design_review.rst    Review findings against the block plan
   =====================================================================

========================
Rennes-MRE design review
========================

1. Review
=========

The block's architecture plan was read against the requirements
before any design work, in two rounds that each looked for failing
cases. Each round worked concrete cases through the plan, recomputed
its budgets and kept only faults that it could show with a failing
case. Rows R1 to R14 come from the first round and rows R15 to R20
from the second. Every finding held. Rows R21 to R25 come from the
review of the release 1.1 plan (section 6), rows R26 to R30 from
the review of the release 1.3 plan (section 9), and rows R31 and R32
from the review of the release 1.3.1 plan (section 10). The plan, with its fixes, became
the Rennes-MRE block specification, and the fixes seen at the ports
are stated in the Rennes-MRE interface specification.

2. Findings
===========

Each finding is listed below with its failing case, its severity, the
fix and the testbench run or check that covers it. Runs are named by
the plusargs of the top-level testbench, as in the Rennes-MRE
verification plan, section 5.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back 64-byte packets to 8- or 64-leg groups. Credits
       stood only for cells, so packet 129 arrived on a valid credit
       with all 128 descriptors in use, and its beats were lost.
     - High
     - The credits held by the traffic manager never exceed the free
       cells nor the free descriptors.
     - +test=small: 64-byte packets to 8- and 64-leg groups with
       egr_ready low for long stretches, checking for loss and the
       credit bound in every cycle.
   * - R2
     - A configuration packet adds or removes a leg of a group while
       20 of its packets wait for their walk. With the count set from
       the root entry at admission, 63 copies left a count of 1 and
       release stalled, and 65 copies freed cells under a reader.
     - High
     - The count is legs issued less copies completed, added at the
       end of the walk. The root entry is read when the walk starts.
       Trees are changed make-before-break, and walks_ended tells
       software when old nodes are free.
     - +test=tree: a group's tree and root entry rewritten in
       mid-traffic, checking every copy against the model and that
       the ring drains.
   * - R3
     - A single-bit error on a node whose walk pops a sibling from the
       stack. The replay resumed from the corrected node, but the
       sibling had been popped and was never walked, and the node's
       leg could be issued twice from the raw word.
     - High
     - Push, pop and leg issue take effect one cycle later, and only
       with a clean syndrome. An error restores the stack.
     - +test=walk: single-bit errors in the root node, in a leaf and in
       a node with a pending stack entry, with the issued legs
       compared to the model.
   * - R4
     - A core reset alone while the traffic manager holds 40 credits.
       The full count returned after the reset gave it 547 credits for
       512 cells, and the half-sent egress frame had no end.
     - High
     - ing_credit_init tells the traffic manager to clear its count.
       The egress receiver drops an open frame at the next start of
       packet.
     - +test=resets: rst_n alone in mid-packet on both buses, then an
       ingress beat and an egress accept in the first cycle after the
       reset ends.
   * - R5
     - A declared length of 576 on a 24-cell packet let a cut-through
       frame start with too little room and wait for credits that only
       a release behind it could return. A declared length of 9,216 on
       a one-beat packet let a copy read the next packet's cells.
     - High
     - ing_len is authoritative. Beats beyond it are dropped, a short
       packet reads as zeros up to it (R19), and lengths above 9,216
       are dropped. Each case is counted.
     - +test=length: long, short and oversize declared lengths in
       mid-traffic, checking that the ring drains and the counters.
   * - R6
     - Memory BIST started during traffic took all 13 macros, lost
       credited beats and sent March data with a valid egr_port. A
       TAP reset in mid-BIST left the core running over test data.
     - High
     - BIST starts only on an idle core with credits withheld (R18).
       After a run or an abort the core needs a reset, and every core
       reset clears the root table by a sweep.
     - +test=bist, also on the final netlist: a request with traffic
       present is refused, a run on an idle core passes, and a run is
       aborted by trst_n.
   * - R7
     - A group whose root leg count disagrees with its tree, an upset
       root entry, or a node that points back to an ancestor never
       emptied the walker's stack.
     - High
     - A walk ends, and is counted, after 64 legs or at a stack
       overflow.
     - +test=walk: a looped tree, a short tree, a stack overflow and
       a 65-node tree, checking that the ring drains and walk_errors.
   * - R8
     - The reference counts as first planned needed two reads and two
       writes per packet, which held 64-byte one-leg traffic to half a
       packet per cycle.
     - Medium
     - One read-modify-write per cycle with a bypass, one add per walk,
       and a 128-bit register of releasable packets for the head.
     - +test=small: back-to-back 64-byte packets to one-leg groups,
       checking that the egress runs at its frame rate.
   * - R9
     - IPv4 packets with options over the MTU were to be dropped,
       which the requirements do not allow.
     - Medium
     - Options are carried in every fragment, and those without the
       copied flag become no-operation options after the first.
     - +test=fragment: IPv4 packets with copied and non-copied options
       over the MTU, compared to the model byte for byte.
   * - R10
     - A toggle crossing between tck and clk, reset on one side only,
       made a false event, either a repeated BIST command or a lost
       result.
     - Medium
     - Multi-bit crossings use a four-phase request and acknowledge.
     - +test=bist: trst_n alone and rst_n alone during a BIST command.
       +test=resets: trst_n alone during traffic.
   * - R11
     - At peak load the ring fills in about 500 cycles, after which
       ingress carries 24 beats in 1,856 cycles. An average over the
       whole run undercounted ingress activity about 75 times, and the
       IR figure came out low.
     - Medium
     - Power activity is taken from the window in which the ring fills
       while the egress runs at full rate, marked by FIGURE lines.
     - Sign-off power over the window of +test=workload, which it
       prints as FIGURE power_window_start_ns and power_window_end_ns,
       and the IR report at 1.25 times that power.
   * - R12
     - The payload, node and template macros draw 1.8 to 2.1 W/mm2 at
       1.25 times their stated power, above the density of the kit's
       data point that gave a 2.7% drop with one feed point per bump.
     - Medium
     - An M9 strap under every bump, each bump feeding the grid over
       its pad, and M5 straps over every macro at a pitch of 5.4 um or
       less.
     - Early IR estimate after placement (make early-ir), then sign-off
       IR.
   * - R13
     - The peak-load frames were given as 590, 590 and 410 bytes, but
       556 payload bytes break the 8-byte rule.
     - Medium
     - 586, 586 and 410 bytes, with IP lengths of 572, 572 and 396 and
       offsets of 0, 69 and 138, for 436 Gb/s.
     - The reference model, and FIGURE egress_gbps of +test=workload.
   * - R14
     - The outline was given as 322 by 161 um, which is 53.4%
       utilization for the estimate, and the platform's 10 um halos
       would need a band 388 um wide.
     - Medium
     - 326 by 163 um for the estimate, fixed at RTL freeze. Halos are
       set per channel, and the payload buses may cross the macros on
       M5 to M7.
     - The floorplan check in CI (utilization, halos, keep-outs).
   * - R15
     - A 9,216-byte packet is still sending its 17 fragments with 126
       one-cell packets behind it, so 127 descriptors are in use and
       one credit is out. A 1,514-byte packet has room for cut-through
       and starts its frame, but then no credit can be returned for its
       second beat, and the older packet cannot send because frames
       are contiguous. The block deadlocks.
     - High
     - Cut-through only if one descriptor also stays free after the
       packet's own. Otherwise the whole packet is stored before its
       first read.
     - +test=length: the case above, checking that every copy leaves
       and the ring drains.
   * - R16
     - A 9,216-byte packet with DF set goes to one leg of MTU 1,500 on
       an idle core. The leg is dropped, the count is zero at the end
       of the walk, and the packet was released while about 10 of its
       144 cells were written. The ring occupancy went negative and
       ingress hung.
     - High
     - A packet is releasable only when its walk has ended, its count
       is zero and its last cell has been written.
     - +test=length: the case above followed by traffic, checking the
       counters and that the ring drains.
   * - R17
     - An IPv4 header with IHL 13 or more ends past byte 63, but each
       fragment read only cell 0 for its header. With IHL 15 and an MTU
       of 576, the fragments after the first lost the last ten option
       bytes.
     - High
     - When the header ends past byte 63, each fragment reads cells 0
       and 1 together. They are in opposite banks, so the pair is one
       read and one header beat.
     - +test=fragment: fragmented packets with IHL 13, 14 and 15,
       compared to the model byte for byte.
   * - R18
     - The traffic manager holds 128 credits after reset, which BIST
       could not take back. Packets sent during BIST were lost, and
       after BIST the test patterns in the tables replicated packets
       to arbitrary ports until the next core reset.
     - High
     - BIST starts only on an idle core. The block raises
       ing_credit_init, lets beats in flight drain for 16 cycles and
       checks again, and keeps ing_credit_init high until the core
       reset and its sweep.
     - +test=bist: a beat sent in the drain window is stored as usual
       and the request is refused, and ing_credit_init stays high from
       a completed run to the next core reset.
   * - R19
     - Seventeen 1,514-byte packets are in flight with 104 cells free,
       and a packet declared at 6,656 bytes ends after one beat.
       Padding it took 103 cells that no credit had covered, and the
       next credited packet overflowed the ring.
     - High
     - Only the beats received are stored and allocated, and their
       number is recorded. Reads beyond it return zeros up to the
       declared length.
     - +test=length: the case above with egr_ready low, checking for
       loss and the zero fill.
   * - R20
     - A core reset during the four-phase handshake, with the request
       high, cleared the acknowledge alone. The core saw the old
       request as a new one and restarted BIST. In releases 1.0 to
       1.3.1 a request made up to one tck period before the core reset
       ended, or before tck stopped, was still inside the TAP then, and
       the core took it as new when it arrived.
     - Medium
     - After a reset each side waits to see the other's signal low
       before it accepts or raises a new one. The TAP updates BIST_CTRL
       and its request on the tck edge that enters Update-DR, so no
       request is still inside the TAP when a core reset ends, and the
       core takes a request as new only after four low cycles in a row,
       longer than its synchronizer (release 1.4).
     - +test=bist: rst_n alone while the request is high, and a core
       reset swept from 19 cycles before to 40 after the Update-DR,
       with tck running and with tck stopped, checking that no run
       starts after the reset; the TAP bench on the final netlist with
       seven of those points and two with tck stopped.

3. Budgets that held
====================

Both rounds recomputed the following and found them sound: the
macro area of 17,703 um2, the tree-walk loop of about 640 ps with
about 420 ps of logic, the egr_ready path of about 290 ps against
375 ps, the port budgets, the 12-cycle latency schedule, the south-edge
pins on M5, and scan chains of about 560 flops at 5.6 us a load.
The planned size was later corrected to 100,000 cells, which gives
chains of about 1,213 flops at 12.1 us a load. The first round counted
1,078 south-edge pins. The port list gives 1,079,
which does not change the result.

4. Sign-off misses of run 12
============================

Run 12 was the first full pass to GDS, and its sign-off failed on the
classes below. The causes were found on run 12's own databases and
reports, and the fixes went into run 15. The table gives each cause
and its fix. Run 15's record (runs/15_closure.rst) gives the result.

.. list-table:: Causes of run 12's misses
   :header-rows: 1
   :widths: 12 44 44

   * - Class
     - Cause
     - Fix
   * - rtl
     - read_slang turns register arrays into memories. The coarse
       memory passes joined the words' write ports and rebuilt the
       arrays as wider words (21 counters of 32 bits became three words
       of 256), so the flops were named by the joined words and the
       comparison paired the wrong bits. Five read-address registers
       were moved into read ports and lost their names.
     - The project's synthesis script maps memories without widening
       or moving read registers, and names each flop by its register
       bit before mapping. A name check fails on any flop without an
       RTL name.
   * - electrical
     - The flow held test_mode at 0, so repair never buffered the net
       (20 pins up to 1.45 ns) nor the reset bypass net that it makes
       constant (37 pins). Another 40 pins were under the limit in the
       placement estimate and 5 to 65% over it at extraction: long
       scan links from SDFHx1 outputs, a 56-load repair buffer, clock
       gate enables 170 um from their source.
     - test_mode is free in the flow under a 10 ns bound, as scan_en
       is. repair_design aims 20% under the slew limit. Scan groups are
       walked from the nearer end, and each scan_out pin gets a buffer.
   * - clocks
     - Two macro clock pins (25 fF each) hung on one leaf of nine flops
       slowed its slew to 73.4 ps at TT. Of the 99.9 ps arrival spread
       at SS, 34.7 ps is one gated branch built unbalanced over two
       channels, the late end is gated branches (up to 44 ps above the
       free tree's mean) and the overloaded macro leaves, and the free
       tree alone spreads 45 ps.
     - Each macro clock pin gets a buffer of its own beside its leaf.
   * - setup
     - The worst path starts at an SDFHx1 driving 20 fF at 257 ps of
       slew: the SDF* bar that keeps synthesis off scan flops also
       kept repair from upsizing them. egr_ready reached its 1,078
       loads through repair's buffer chains. Clock gates' clock pins
       lead their registers by 57 to 216 ps once the tree is built,
       which placement with ideal clocks did not see.
     - Larger scan flops are free for repair. egr_ready's two enables
       get fixed trees. Clock gates get a 100 ps lead before the tree.
       Global-route repair aims 10 ps above zero.
   * - hold
     - A 5 ps margin at the tree stage left misses that sign-off's
       parasitics showed at FF, worst into gated registers whose clock
       comes late through their gate.
     - Hold is repaired to zero at the tree, to 5 ps at global route,
       and in the ECO stage on sign-off's parasitics.
   * - routing
     - The stacked node macros abutted. The upper macro's lowest M4
       pin lies 48 nm above its edge, and the lower macro's full-width
       M4 obstruction is wide metal, which needs 72 nm.
     - The lower node macros stand one M4 pitch lower.

5. Misses of run 15
===================

Run 15 carried the fixes of section 4 to GDS, and its routed database
was judged by groups of sign-off checks (runs/15_closure.rst, section 7).
The causes below were read from that run's reports and records; the
fixes went into run 16.

.. list-table:: Causes of run 15's misses
   :header-rows: 1
   :widths: 12 44 44

   * - Class
     - Cause
     - Fix
   * - setup
     - The worst path (u_aligner.coarse_fine to u_egress.egr_data) went
       from +10.0 ps at global route to -18.6 ps on the final
       extraction, a loss larger than the 10 ps margin that run 12's
       17 ps loss had set.
     - Global-route repair aims 25 ps above zero. The ECO stage repairs
       setup on sign-off's own parasitics before the final route.
   * - hold
     - The ECO stage read hold at the fast corner only, while the worst
       misses were at the slow corner (scan_in to the first flop of a
       chain, -19.9 ps at SS), where the clock's insertion delay is
       largest. Hold repair at global route aimed 5 ps above zero and
       the fast corner ended 4.7 ps under it.
     - The ECO stage reads and repairs hold at both corners, with delay
       cells and an incremental route. Global-route repair aims 10 ps
       above zero.
   * - electrical
     - 8 pins over the slew limit at SS that the placement and
       global-route estimates had under it.
     - The ECO stage runs slew and capacitance repair on sign-off's
       parasitics, 5% under the limits.
   * - ECO
     - The incremental route of run 14 stopped on DRT-1231 at an
       untouched pin beside the changed cells. The nets that keep their
       wires carry no guides, so the router cannot move them when a new
       wire needs their room.
     - Every net within one row and 1 um of a changed cell is routed
       again, a DRT-1231 reroutes every net of the stopped pin's cell,
       and a route that does not end clean is replaced by a full
       detailed route on the global route. The stage fails on any
       marker left.
   * - run time
     - Detailed routing took 3 h 24 min, twice run 12's, with all 788
       trunk nets under double spacing.
     - Only trunk nets whose cells span 40 um or more keep the rule
       (171 in run 16).

Run 16 (runs/16_closure.rst, section 7) closed the classes above but
two. Their causes, and a third found in the view checks, are listed
below with their fixes, which run 19 judged (runs/19_signoff.rst).

.. list-table:: Causes of run 16's misses
   :header-rows: 1
   :widths: 12 44 44

   * - Class
     - Cause
     - Fix
   * - ir
     - VDD drops 2.68% at the west end of the rows of the payload high
       halves' channel. The rows there begin 0.35 um east of an M5
       strap pair and are fed from the next pair 10.45 um in, from one
       side only (run 18's record); VSS's worst node lies at the like
       east end of the node channel. A single strap offset cannot serve
       every channel edge (run 18).
     - Each row end whose nearest strap pair lies more than 2.7 um
       inside the row gets a pair 0.6 um inside its end (nine pairs).
       Run 19: VDD 1.28%, VSS 1.83%.
   * - clocks
     - A gated-branch net of the tree (u_header.entry[2].template_clock)
       drives 8 flops spread over 130 um from one BUFx12; 52 register
       clock pins exceed 60 ps at TT.
     - After the tree, the flops of every tree net spanning 60 um or
       more go on new leaf buffers by cluster, and no net that drives
       flops gets the trunk rule. Run 19: 25 nets split onto 46
       buffers, worst clock pin 45.3 ps at TT.
   * - timing model
     - The SS model's port slack differs from the block's by up to
       20.8 ps (ing_data[34] setup). The placer drew 269 of the 567
       input port buffers towards their loads, up to 151 um from the
       pin, so those ports drove up to 36 fF of wire, which the model
       lumps into the pin's capacitance.
     - Each input port's buffer moves to its pin after global
       placement, and the resizer repairs the net behind it. Run 19:
       largest difference 3.9 ps.

6. Review of the release 1.1 plan
=================================

The plan of release 1.1 (spare cells in the base, an ECO stage that
routes only what it touches, and a trial metal-only change) was read
against the flow of release 1.0 and the sign-off checks, looking for
failing cases. Each finding below changed the plan. The runs named in
the last column are recorded under runs/.

.. list-table:: Review findings of the release 1.1 plan
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - Spare flops with a tied clock pin are unclocked registers.
       check_setup reports them, and the constrained check fails in
       every mode, CI's early run included. An early run on a trial
       placement whose spare flop clock pins a script fault had left
       unconnected showed it: 166 register clock pins without a clock
       in each of the four modes.
     - High
     - Spare flops join the register clock net after global placement,
       before the tree, so that the tree takes them as sinks, with D
       tied low. They are DFFHQNx1, a non-scan master, because the scan
       stitching takes every SDF* cell and the floorplan check fails a
       scan flop on no chain.
     - constrained and clocks in the release run (run 22) and in CI's
       early run
   * - R22
     - The ECO stage's full route after failed incremental attempts in
       the same session stalled at 6,654 markers in run 16. A repeat
       would end ``make signoff`` with no database after about 4.5 h.
     - High
     - The edited database is written before the first route. The
       incremental route is bounded by iterations and time, and the
       fallback full route runs in a fresh session from the edited
       database.
     - The ECO stage's log in the release run's record (run 22)
   * - R23
     - The first ``make signoff`` of a new release compares its views
       with the committed views of the last release, so rebuilt fails,
       and record fails on figures that moved.
     - Medium
     - The release closes as release 1.0 did. The run's views, record
       and pending list are committed, then ``signoff run --release``
       on the same database must pass.
     - The release run of 1.1 (run 22)
   * - R24
     - A spare check that requires every spare to be tied and unloaded
       fails on any later ECO database that uses spares, so the next
       metal-only change could not sign off.
     - Medium
     - A spare counts as used once an input leaves its tie net or its
       output is loaded. The rules apply to free spares, and used ones
       are listed by name.
     - The spare check and its failing cases, on the release database
       and on the trial change (run 23)
   * - R25
     - A trial ECO built with ``make eco`` starts from the variant's
       5_route.odb, which loses the timing ECO's cells and Vt swaps, so
       a frozen check against the released database reports them
       changed, and its Vt step changes base layers.
     - Medium
     - The trial starts from a copy of the released 6_final.odb and its
       SDC, and runs only the edit and the incremental route.
     - The trial's frozen run (run 23)

7. ECO route of release 1.1
===========================

Run 21 (runs/21_eco_route.rst) routed run 19's ECO edits incrementally
and traced the stops of runs 14 and 16 to the two causes below. The
cause given for the ECO row of section 5 did not hold: the router does
not read guides where it stops.

.. list-table:: Causes found in run 21
   :header-rows: 1
   :widths: 12 44 44

   * - Class
     - Cause
     - Fix
   * - DRT-1231
     - The flow's route split a wire at a worker's edge over a pin of
       its own net and left a truncated end there (SDFHx1 SE, SI and D
       pins carry an M2 bar, macro pins a long M4 one). The first
       iteration of an incremental route builds every kept wire in
       every worker, and a worker that holds such an end but none of
       the pin's access points stops the route.
     - Those nets (63 on run 19's database) lose their wires and are
       routed again on their guides.
   * - markers
     - Wires read back from the database carry no taper, so kept wires
       of the clock_trunk nets were checked at double spacing at their
       pins beside the rails (594 markers that five iterations left).
     - Nets with a non-default rule (173) are routed again (section 8
       gives the metal-only route's handling).

8. Metal-only ECO of release 1.2
================================

The trial metal-only change on release 1.1's database (run 23) and a
trial of its route in the ECO stage (run 24) met the causes below. The
runs are recorded under runs/.

.. list-table:: Causes found in runs 23 and 24
   :header-rows: 1
   :widths: 14 43 43

   * - Class
     - Cause
     - Fix
   * - DRT-1231
     - The metal-only route kept every wire, so the split ends of
       section 7 stopped it too (u_aligner.cell_rotation[5] SE, after
       742 markers).
     - The split-end check of the ECO stage is shared (kept_wires.tcl),
       and those nets (54) lose their wires.
   * - markers
     - Kept trunk wires read back without taper are checked at double
       spacing (section 7). Removing their wires, as the ECO stage
       does, routes the released clock trunks again, and that route
       still had 4,441 markers at the start of its second iteration.
     - The metal-only route lifts the rule from the 176 trunk nets that
       keep their wires and puts it back after the route. Their shapes
       stay as released (0 of 176 changed); only the rule records in
       their wires are dropped.
   * - fill
     - A new filler_placement after the route did not give the base's
       fill again: it takes each filler's Vt from its neighbours, and
       the ECO stage swapped Vt after placing its fill (126 lines of
       difference), so the script stopped on its own fill check.
     - The fill is taken out for the route and put back as it was, by
       name, master, place and orientation.
   * - count
     - Rerouted nets were found by each wire's length and record count,
       which counted the 176 trunks as moved after their rule records
       were dropped.
     - Nets are compared by wire geometry (points and vias): 32 nets
       changed, 58 were routed.
   * - frozen
     - The trial's configuration listed except = ["spare*"]. A
       metal-only change moves no spare, so the exception matched no
       change, and the frozen check fails such an exception.
     - No exception is listed; the spares are held to the kept items
       like every other cell.
   * - hold
     - Lifting the trunk rule in the ECO stage, which routes some 6,000
       nets, let new wires come to the default spacing from the trunks:
       fast-corner hold after the route fell from -9.80 to -15.76 ps,
       slow setup from +5.00 to +2.96 ps (run 24).
     - Not taken: the ECO stage removes the trunk wires as before.

9. Review of the release 1.3 plan
=================================

The plan of release 1.3 (root_mismatch counts only walks that ended
cleanly, made in metal only on the spares of release 1.2) was read
against the released RTL, model, testbench cases, scan stitching,
spare check, metal-only flow and the sign-off checks, looking for
failing cases. Each finding below changed the plan.

.. list-table:: Review findings of the release 1.3 plan
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R26
     - The plan put the assertion on the timing between an
       uncorrectable read and the walk's end in the testbench. Both
       signals lie inside the walker, and sign-off's design check
       refuses a testbench that reaches inside the design. The walk
       run also expects root_mismatch figures from the model's old rule
       (15 at the end of its first phase, where the new rule gives 2),
       so it fails on the new RTL. The tree and random runs have no
       walk that ends early and keep their figures.
     - High
     - The assertion is in the walker RTL. The model and its tests
       change first, and the testbench's cases are made again from the
       patched model in the patched copy.
     - The change's design and bench checks, and gatesim on the final
       netlist, in runs 26 and 27; ``make change-bench-released``
   * - R27
     - The plan took the new gates' inputs from register outputs. The
       scan stitching connects each register's QN straight to the next
       SI, and the spare check fails a spare gate on a scan net, so the
       changed database would fail the spare check.
     - High
     - Every input is a net on a register's D side: the next states of
       the ecc_uncorrectable and walk_errors event registers, which
       also sets the per-walk bit a cycle earlier, and walk_start where
       it loads root_legs_q. None lies on the tree-walk loop.
     - The spare check on the edited and on the final database of
       runs 26 and 27
   * - R28
     - The plan changed rtl/ and built the base from release 1.2's
       commit. The frozen RTL and scripts must stay so that make
       rebuilds the released database, with the change as a patch
       applied to a copy. A clone without that commit could not build
       the base, and ``make final`` would lay out an unreleased design.
     - Medium
     - rtl/, model/, tb/, tests/cases/ and the flow scripts stay as
       released. The change is kept as patches in eco/root_mismatch,
       applied to a copy under build/, with its own sign-off
       configuration (same limits, a frozen table, its own targets).
     - The base's netlist and GDS checksums against release 1.2
       (``make change-base-check``), in run 26 and in run 27, the
       release run of 1.3
   * - R29
     - Bars at the base's margins (+5.0 ps setup, +1.6 ps hold) fail on
       the unchanged base, which reads +4.998 and +1.582 ps, and a
       metal-only session reroutes nets with split ends whatever its
       edit (54 in the trial change).
     - Medium
     - No bar at the base's figures. Slack stays non-negative as the
       specification's limits set it, and the change's record gives
       slack per corner beside the base's and names any rerouted net
       on the worst paths.
     - The change's slack check and its record (runs 26 and 27)
   * - R30
     - A module holds two cells of most kinds, and one BUFx2 and one
       BUFx4. A fix and a hold repair that empty a kind in the nearest
       module can leave cells beyond 30 um of a free spare of that kind
       (worst reach already 27.5 um), so the spare check's coverage
       fails.
     - Medium
     - At most one cell of a kind is taken from a module (two of its
       three inverters), and the spare check runs on the edited
       database before the route.
     - The spare check before the route and on the final database
       (runs 26 and 27)

10. Review of the release 1.3.1 plan
====================================

The plan of release 1.3.1 (the release run of 1.3 in one go, with the
views written in a fixed order) was read against the Makefile's view,
base and release targets, the kept views of releases 1.2 and 1.3 and
run 27, looking for failing cases. Each finding below changed the
plan.

.. list-table:: Review findings of the release 1.3.1 plan
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R31
     - The base was judged against release 1.2's kept views, taken from
       commit 4644352, whose models list trst_n's setup_rising before
       setup_falling and clk's min_clock_tree_path before
       max_clock_tree_path. A script that sorts arcs by type puts them
       the other way round, so rebuilt fails on the unchanged base.
     - High
     - The base's views, written by the fixed-order script from a base
       database of the 1.3 layout (netlist and GDS checksums equal to
       1.2's), are kept in views_base/ as the base's own reference, and
       ``make signoff`` judges the base with signoff/mre.toml beside
       the change.
     - Run 29, the release run of 1.3.1: both judgements and both
       release checks; the base's views against 1.2's in
       runs/29_order_proof.txt, section 5
   * - R32
     - Views kept again with ``make views`` and ``make views-keep``
       drop the IR report and its drop map, which only ``make
       ir-report`` writes, and rebuilt does not compare them. A second
       views step on one database gives equal files with the old
       script too, so it proves nothing about order.
     - High
     - The kept views are written with the IR report step after them,
       and the one-go run's views must equal them. The order proof uses
       two databases whose models from the old script differ in order
       (runs 26 and 27).
     - runs/29_order_proof.txt; the manifests of views/ and
       views_base/ against run 29's own views


11. Misses of release 1.4's layout
==================================

Release 1.4's layout (runs 30 to 36) met the causes below. The runs are
recorded under runs/.

.. list-table:: Causes found in runs 31, 32, 34 and 35
   :header-rows: 1
   :widths: 14 43 43

   * - Class
     - Cause
     - Fix
   * - port skew
     - In capture mode the flop at a chain's end drives scan_out
       through the chain's test_mode gate, so it is a port register.
       The stitch orders each chain by location before the tree is
       built. Chain 12 ended on u_header.entry[5].port_q[7], on a split
       leaf of its template entry's gated branch, clocked 74.0 ps after
       the port registers' mean at SS (run 31).
     - The ECO stage moves the end of each chain whose end flop lies
       over 25 ps from the mean onto a flop of its last 256 within
       12.5 ps of it (flow/scripts/scan_ends.tcl; block specification,
       section 8.3). Run 32 moved chains 8, 9 and 12, and read 29.6 ps
       in capture at SS, on a functional port register.
   * - setup
     - The Vt step after the ECO route acts on paths under 0 ps in the
       route session's extraction, which read the worst path 2.0 ps
       (run 31) and 2.9 ps (run 32) above sign-off's. In run 32 that
       left scan_in[4]'s path into the SI pin of chain 4's first flop
       at -0.6 ps at SS. Two RVT hold cells on it take 454 ps at SS,
       while the path keeps 163 ps of hold at FF.
     - The step acts on paths under ECO_SETUP_TARGET (5 ps). Run 33
       swapped 26 cells on 3 endpoints and read +9.1 ps in the route
       session's extraction. Why the base's hold repair put that much
       delay on the port path was not read.
   * - slew
     - The scan-end step joins pins to nets that carry sign-off's
       extraction, where the new pin has no wire, so the stage's slew
       repair read chain 12's two new 111 um links, each on a flop
       output, with wire load models. Sign-off read 371 ps at SS
       against 320 on 8 pins (run 34).
     - A new scan link that reaches over 20 um from its driver gets a
       BUFx4f beside that driver (commit c135353, run 35). Run 36 read
       298.8 ps at SS, on another pin.
   * - route
     - The ECO stage routes again the nets on changed cells and on the
       cells beside them, and the others keep their wires, which the
       incremental route cannot move. An M2 wire of net14686, whose
       nearest pin lay 4 um away, ran over the output pin of chain
       12's new link buffer, and the route kept that short until its
       45-minute bound (run 35).
     - The stage also routes again every net whose kept wire crosses a
       changed cell with an M1 or M2 segment or a via on M1 or M2
       (wires_over_cells, flow/scripts/kept_wires.tcl). Run 36 added
       28 such nets and routed clean in 24 min.
   * - views
     - ``make views`` without ``VARIANT=eco`` wrote the kept views of
       commit 3101054 from the base database, and rebuilt failed in the
       release run (run 34). No step checks that kept views come from
       the judged variant.
     - The manifest names the variant of its database, and ``make
       views-keep`` keeps only views of the judged variant
       (KEEP_VARIANT, eco). tests/cases/views_variant, in CI, fails
       when that test is taken out.
