..
   =====================================================================
   specification.rst    Block specification, floorplan and budgets
   =====================================================================

==============================
Rennes-MRE block specification
==============================

1. Design
=========

Rennes-MRE is the multicast replication and IPv4 fragmentation engine
of one 400G egress pipeline in a router ASIC. The chip carries sixteen
of them, one per pipeline. Packets arrive from the traffic manager as
64-byte beats on a 512-bit credit-based ingress bus. A packet whose
group has legs is written once into a payload buffer of 512 cells. A
tree walker then reads the group's replication tree and issues one leg
for each node. Every leg leaves on the 512-bit valid/ready egress bus
with the leg's rewrite template in place of the packet's Ethernet
header. An IPv4 leg that exceeds its MTU is cut into fragments. A
packet's cells are freed in arrival order once its last copy has left.
Configuration commands and their readback travel as in-band packets on
the same two buses.

The block is one flat level, ``mre``, in ASAP7 at 1.0 GHz, with 13 kit
SRAM macros and a planned 100,000 standard cells. The RTL top
module, the sign-off configuration and the flow design all carry that
name. Because the block is one level, its own timing is the flat
timing, and the whole static IR allowance is its own.

Everything that can be observed at the ports and in the configuration
tables is specified in the Rennes-MRE interface specification, and is
not repeated here. This document gives the structure behind it.

1.1 Targets
-----------

The block is built to the targets below. They are the specification's
limits and are held by the sign-off configuration.

.. table:: Targets

   ====================== ===================================================
   Target                 Value
   ====================== ===================================================
   Setup corner           SS, 0.63 V, 100 C, with 5% OCV
   Hold corners           SS and FF (0.77 V, 0 C), with 5% OCV
   Core clock             1.0 GHz, and 100 MHz in scan shift
   Test clock             50 MHz, asynchronous to the core clock
   Clock uncertainty      30 ps setup, 8 ps hold
   First-copy latency     At most 14 cycles
   Throughput             At least 400 Gb/s at peak load
   Vt mix                 SLVT at most 35% of cells, LVT free
   Outline                2:1 rectangle, fixed at RTL freeze
   Starting utilization   52%
   Routing layers         Signals on M1 to M7, M8 and M9 for power only
   Static IR drop         At most 3% per rail at 1.25 times peak power
   Standard cells         About 100,000 planned; synthesis may give 1.5 times
   ====================== ===================================================

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has two clocks, asynchronous to each other. The SDC names
are the port names.

.. table:: Clocks

   ===== ===== ====================== =====================================
   Clock Port  Period                 Domain
   ===== ===== ====================== =====================================
   clk   clk   1.0 ns, 10.0 ns shift  Every core register and macro
   tck   tck   20.0 ns                TAP controller and its data registers
   ===== ===== ====================== =====================================

Every single-bit signal between the domains passes a two-flop
synchronizer wrapper (``mre_sync``). The BIST request from the TAP and
its acknowledge from the core form a four-phase handshake, and the
BIST status crosses as data held stable while the acknowledge is high.
A toggle handshake is not used because a reset of one side alone would
turn the other side's level into a false event.

The four-phase handshake has the same hazard at its ends. If the core
is reset while the TAP holds its request high, the acknowledge is
cleared by the core reset alone and the core sees the old request as a
new one. After its own reset each side therefore waits until it has
seen the other side's signal low. Only then does the receiver accept,
or the sender raise, a new request.

A request still on its way when the core reset ends would be seen low
and then taken as new. mre_tap therefore updates BIST_CTRL and
bist_request on the tck edge that enters Update-DR, so that no request
or cancel waits in the TAP for a later tck edge, which can come long
after the core reset, or never while tck is stopped. After a core
reset, mre_mbist leaves WAIT_LOW only once it has seen the request low
for four clk cycles in a row, which is longer than the two-flop
synchronizer takes. A request raised in the last cycles of the reset,
and still inside the synchronizer when it ends, is then held as one
left across the reset. The same holds for a request raised up to three
cycles after rst_n rises (Rennes-MRE interface specification, section
8.3).

2.2 Resets
----------

The two resets act on their own domains, as below. The full list of
effects at the ports is in the Rennes-MRE interface specification,
section 8.3.

.. table:: Resets

   ======= ====== =================================== =======================================
   Reset   Domain Application                         Effect of this reset alone
   ======= ====== =================================== =======================================
   rst_n   clk    Synchronized by ``mre_reset_sync``, Core traffic state cleared, credits
                  applied synchronously, 2 to 3       restarted. TAP and BIST status kept.
                  cycles after each edge of rst_n
   trst_n  tck    Asynchronous                        TAP in Test-Logic-Reset, BIST request
                                                      withdrawn. Traffic kept when no BIST
                                                      runs.
   ======= ====== =================================== =======================================

The core reset is applied synchronously because no ASAP7 scan flop has
a reset pin. Data path registers carry no reset. While either reset is
asserted, no port behind it accepts a transfer. Ingress beats are
discarded, egr_valid is low and the TAP stays in Test-Logic-Reset.

A core reset discards every packet in flight and lowers egr_valid at
once, so an open egress frame ends without its last beat. The egress
receiver drops such a frame when it sees the next start of packet.
ing_credit_init is raised with the reset and tells the traffic manager
to clear its credit count. After the reset, the ring side writes all
256 root entries to zero legs, one per cycle, so that no stale tree
can be walked. It then returns credits one per cycle, and
ing_credit_init falls with the first of them. The traffic manager
holds at most 128 credits after this, one for each descriptor.

In test_mode the reset synchronizer is bypassed, so the tester drives
the core reset directly from rst_n.

2.3 Modes
---------

Four timing modes are signed off. Their names are fixed and are used
by the constraints and the sign-off configuration.

.. table:: Timing modes

   ======= ======== ================================ ======================
   Mode    clk      Held by case analysis            Purpose
   ======= ======== ================================ ======================
   func    1.0 ns   test_mode = 0, scan_en = 0       Traffic
   shift   10.0 ns  test_mode = 1, scan_en = 1       Scan shift on clk
   capture 1.0 ns   test_mode = 1, scan_en = 0       At-speed capture
   mbist   1.0 ns   test_mode = 0, scan_en = 0       Memory BIST at speed
   ======= ======== ================================ ======================

tck runs at 20.0 ns in every mode. The TAP domain is not scanned. It is
tested by the TAP simulation on the final netlist.

3. Ports
========

The ports, their timing relations and their behaviour are specified in
the Rennes-MRE interface specification, sections 2 to 8. They are
grouped by edge as below, with the section of that document that
specifies each group.

.. table:: Port groups

   ===================== ===================================== ===== ======================= =========
   Group                 Ports                                 Pins  Edge                    Interface
   ===================== ===================================== ===== ======================= =========
   Ingress bus, credits  ing_valid to ing_data, ing_credit,    546   South, west half        2.2, 4, 5
                         ing_credit_init
   Core clock and reset  clk, rst_n                            2     South, centre           2.1
   Egress bus            egr_valid to egr_data, egr_ready      531   South, east half        2.3
   TAP                   tck, tms, tdi, tdo, trst_n            5     West                    2.1, 8
   Scan and test control test_mode, scan_en, scan_in[15:0],    34    West                    2.4
                         scan_out[15:0]
   ===================== ===================================== ===== ======================= =========

The south edge carries 1,079 pins and the west edge 39. egr_ready
enters at the centre of the egress group. The pin order is given in
the Rennes-MRE integration notes, section 2.

Every input port goes straight into a register, and every output port
is driven straight from a register. The one exception is egr_ready,
which drives the enables of the egress output and skid registers
(section 6.5).

4. Memories
===========

4.1 Macros
----------

Each macro sits behind a wrapper that adds the BIST port. Single-port
macros use ``mre_sram`` and the two-port register files use
``mre_regfile``, with one read and one write port on clk. Read data is
valid only in the cycle after the read. A read and a write of one
address in one cycle on a register file return the old word, and the
owning unit bypasses it. Sizes are taken from the kit's LEF views, and
the area of a row is that of all its macros.

.. table:: Macros

   ================== ================== ===== ============================ ============ ==========
   Function           Macro              Count Organisation                 Size (um)    Area (um2)
   ================== ================== ===== ============================ ============ ==========
   Payload buffer     fakeram7_256x256   4     Two banks of two macros, 512 33.25 x 84.0 11,172.0
                                               cells of 512 bits
   Descriptor         fakeregfile_128x64 1     128 packets in flight        8.36 x 33.6  280.9
   Packet state       fakeregfile_128x64 1     128 packets in flight        8.36 x 33.6  280.9
   Group root table   fakeram7_256x32    1     256 groups                   8.36 x 42.0  351.1
   Replication nodes  fakeram_256x64     4     1,024 nodes, 57 data and 7   16.72 x 42.0 2,809.0
                                               SEC-DED check bits
   Rewrite templates  fakeram_256x128    2     512 templates                16.72 x 84.0 2,809.0
   Total                                 13                                              17,702.8
   ================== ================== ===== ============================ ============ ==========

The macros take 17,703 um2. The 16 MTU profiles, the counters and the
status registers are held in flip-flops.

4.2 Payload buffer
------------------

The payload buffer is a ring in arrival order. Cell address bit 0
selects the bank, so the consecutive cells of a packet alternate
banks, and bits 8:1 address the word. The low and high halves of a
cell (bits 255:0 and 511:256) lie in the two macros of its bank.

Reads have priority in each bank, and an ingress write takes any cycle
in which its bank is not read. When the ingress skid buffer is nearly
full, the write goes first and the read waits one cycle. A header read
of a long IPv4 header takes both banks in one cycle (section 5.5).

Only the beats that are received are stored. Each takes one cell as
it is received, and the ring side counts the cells written for every
packet. A read of a cell beyond that count, once the packet is closed,
returns zeros up to the declared length. A short packet therefore
holds no cell that a credit has already promised to a later beat. When
short packets were padded to their declared length instead, a packet
declared at 6,656 bytes that ended after one beat took 103 cells
without credits, and the next credited packet overflowed the ring.

4.3 Descriptors and packet state
--------------------------------

The descriptor file holds one entry for each packet in flight, in the
same ring order as the cells. The packet state file holds each
packet's reference count.

The reference count is the number of legs issued less the copies
completed and the legs dropped. The walker adds the number of legs it
issued once, when the walk of the packet ends, and every copy that
leaves or leg that is dropped subtracts one. The count can therefore
go negative until the walk ends. All updates pass one
read-modify-write pipeline with a bypass, at one update per cycle,
which is above the egress rate of copies.

A packet is releasable when three conditions hold together: its walk
has ended, its count is zero, and its last cell has been written. A
128-bit register marks releasable packets, and the release head
advances over marked packets alone, in arrival order. The third
condition is needed because a packet whose legs are all dropped can
reach a count of zero while it is still arriving. A 9,216-byte packet
with DF set and one leg of MTU 1,500 was otherwise released after
about 10 of its 144 cells had been written, and the ring occupancy went
negative.

5. Units and pipeline
=====================

5.1 Units
---------

The RTL has one module per file. The units below are named as their
modules and are grouped into three sides and a test side.

.. table:: Units

   ============== ===== ===================================================================
   Unit           Side  Function
   ============== ===== ===================================================================
   mre_ingress    Ring  Input registers, credit counter, skid buffer, split of data and
                        configuration packets
   mre_admit      Ring  Root table lookup, zero-leg drop, descriptor allocation,
                        cut-through decision
   mre_payload    Ring  Bank arbitration and the four payload wrappers
   mre_release    Ring  Reference counts, in-order release of cells and descriptors,
                        credit return
   mre_config     Ring  Command decoder, registers, counters and readback
   mre_walker     Walk  Depth-first walk of the node table, SEC-DED check and correction,
                        replay
   mre_leg        Walk  Template read, MTU profile, fragment or drop decision per leg
   mre_cursors    Frame Fragment cursor table and the round-robin frame scheduler
   mre_header     Frame IPv4 rewrite of total length, flags, offset and checksum
   mre_aligner    Frame 64-byte rotator and merge of header and payload
   mre_egress     Frame Output registers, skid register and readback merge
   mre_mbist      Test  March controller for the 13 macros
   mre_tap        Test  IEEE 1149.1 TAP with IDCODE, BYPASS and the BIST data registers
   ============== ===== ===================================================================

The test side also holds the wrappers: ``mre_sync``,
``mre_reset_sync``, ``mre_clock_gate``, ``mre_sram`` and
``mre_regfile``. The top module ``mre`` instantiates every unit flat.

5.2 Side boundaries
-------------------

The ring side owns the payload buffer, the descriptors, the reference
counts, the credits and the root table. The walk side owns the node
and template tables and the MTU profiles. The frame side owns the
cursors and the frame data path. Signals between the sides carry fixed
names, listed below. Each leaves its side from a register, at most
through a multiplexer.

.. table:: Side boundaries

   ================ ============= ============================================= =====================================
   Boundary         Direction     Signals                                       Rule
   ================ ============= ============================================= =====================================
   Walk queue       Ring to walk  walk_valid, walk_ready, walk_packet[6:0],     One packet per transfer, in arrival
                                  walk_root[31:0], walk_first_cell[8:0],        order. walk_root is the root entry
                                  walk_length[13:0], walk_class[1:0],           as read when the walk starts.
                                  walk_ihl[3:0], walk_df, walk_cut_through
   Leg stream       Walk to frame leg_valid, leg_ready, leg_packet[6:0],        One entry per leg to send. Dropped
                                  leg_port[7:0], leg_template[112:0],           legs do not appear.
                                  leg_first_cell[8:0], leg_length[13:0],
                                  leg_ihl[3:0], leg_fragment,
                                  leg_payload_size[13:0], leg_cut_through
   Payload reads    Frame to ring rd_valid, rd_cell[8:0], rd_pair, rd_stall,    rd_data is valid 2 cycles after
                                  rd_data[1023:0]                               rd_valid. rd_pair also reads the
                                                                                next cell, in the other bank.
   Packet status    Frame to ring status_packet[6:0], status_closed,            Cell k of a packet may be read when
                                  status_cells[7:0]                             k < status_cells. Once closed, a
                                                                                cell at or beyond it reads as zero.
   Completions      Walk, frame   walk_done_valid, walk_done_packet[6:0],       At most one of each per cycle.
                    to ring       walk_done_legs[6:0], leg_drop_valid,
                                  leg_drop_packet[6:0], copy_done_valid,
                                  copy_done_packet[6:0]
   Configuration    Ring to walk  cfg_valid, cfg_write, cfg_table[2:0],         The access takes its macro in the
                                  cfg_index[9:0], cfg_wdata[127:0],             cfg_valid cycle, ahead of walk and
                                  cfg_rdata[127:0]                              leg reads. Read data returns 2
                                                                                cycles later.
   Readback         Ring to frame rb_valid, rb_ready, rb_data[255:0]            Sent between data frames.
   BIST control     Test and all  walk_busy, frame_busy, ring_idle, bist_hold,  Section 8.4.
                    sides         bist_run
   ================ ============= ============================================= =====================================

5.3 Admission and cut-through
-----------------------------

mre_ingress registers each beat and checks the declared length.
mre_admit reads the root entry at the first beat. A packet whose group
has no legs is dropped, and any other packet is given the next
descriptor and written to the ring.

Cut-through is decided at the first beat. A packet's copies may start
before its last beat only when the ring had free cells for all its
declared beats and at least one descriptor stays free after its own.
Otherwise the packet is read only once it is complete. The descriptor
condition keeps a credit available for the packet's remaining beats
while its first frame is open. Without it, a 1,514-byte packet that
took the last descriptor behind a 9,216-byte packet started its frame,
no credit could be returned for its second beat, and the older packet
could not send its remaining fragments because frames are contiguous.

A read of a cell of a packet that is still arriving waits until the
ring side reports the cell as written (status_cells).

5.4 Tree walk
-------------

Nodes follow the tree memory entry of *Design of the Multicast
Controller for the High-Capacity Internet Router* (section II), without
its parent field. A node holds two children and their branch
fanouts, and names the egress port, template and MTU profile of its
leg. The field layout is given in the Rennes-MRE interface
specification, section 6.3. Software keeps the trees shallowest, so a
64-leg group is at most seven levels deep.

The walker takes the root entry as read when the walk starts. The ring
side reads it again for the walk queue when a root write has happened
since admission, so each packet uses the tree that its walk finds.
Software changes a tree by building the new one in free nodes and
switching the root entry with one write, and learns from the
walks_ended counter when the old nodes are free.

Each cycle the walker takes the node word from the macro's registered
output, selects the next address from the fanouts (left if its fanout
is not zero, else right, else the top of a seven-entry stack) and
presents it to the node macro. The SEC-DED syndrome is computed
alongside. The push, the pop and the leg issued from the word take
effect one cycle later, and only with a clean syndrome. An error
cancels the speculative read and restores the stack, and the walk
resumes from the corrected word two cycles later. A node with an
uncorrectable error drops its subtree. A walk ends, and is counted,
after 64 legs or at a stack overflow, so a looped or corrupt tree
cannot hold the walker.

5.5 Legs and fragments
----------------------

mre_leg reads the template and the MTU profile for each leg and
decides whether it is sent whole, fragmented or dropped, by the rules
of the Rennes-MRE interface specification, section 3.4. A dropped leg
returns its reference at once.

Each frame reads the packet's first cell for its header. When the
Ethernet and IPv4 headers end past byte 63 (IHL of 13 or more), the
frame reads cells 0 and 1 together with rd_pair. They lie in opposite
banks, so the pair is still one read and one header beat. With a
single header cell, the second and later fragments of a packet with
IHL 15 never read the last ten option bytes, which lie in cell 1.

mre_header rewrites the total length, the MF flag, the fragment offset
and the checksum, and replaces options without the copied flag by
no-operation options in fragments after the first, so the header
length is unchanged. The checksum is updated incrementally from the
packet's own, so a header error is not hidden.

5.6 Frames
----------

mre_cursors holds CURSORS legs in flight, with each leg's next
fragment. It sets how many legs interleave, and may be set from 8 to
24. The first synthesis gave 99,442 cells with CURSORS at 8 and 117,363
at 24, both above the first estimate of 50,000, so CURSORS is 8, the
smallest legal value, and the planned size was corrected to 100,000
cells from that synthesis. Eight cursors still sustain the peak load at
436 Gb/s in the testbench. The
round-robin scheduler picks a cursor at each frame boundary, and a
frame once started is sent whole. Readback frames are sent between
data frames.

mre_aligner rotates the payload cells so that the payload follows the
new L2 header and the rewritten IPv4 header, and merges the two into
one beat. mre_egress registers the beat and holds it in a skid
register while egr_ready is low.

5.7 Credits and release
-----------------------

mre_release applies the completions to the reference counts, advances
the release head and returns credits. The traffic manager holds at
most as many credits as there are free cells, and at most as many as
there are free descriptors. Any credited beat that starts a packet
therefore finds both a cell and a descriptor. Cells allocated to beats
that are still waiting to be written are not free. The exact credit
rule is given in the Rennes-MRE interface specification, section 5.

6. Budgets
==========

Figures below that are marked as estimates rest on the kit's SRAM
views, which give macro timing and power at the typical corner only,
or on the macro powers of section 6.7. Sign-off applies a 10% derate
to the typical-only views.

6.1 Area and outline
--------------------

The first area estimate was 50,000 cells of about 10,000 um2 in all,
and the macros take 17,703 um2 (section 4.1). At the starting utilization of
52%, the core needs (10,000 + 17,703) / 0.52 = 53,275 um2. A 2:1
rectangle of that area is 326.4 by 163.2 um, so the estimated outline
is 326 by 163 um, at 52.1% utilization. The flow rounds the core
height up to an even number of 0.27 um rows, which gives a core of
327.24 by 163.62 um (51.7%) for the estimate, and adds a margin of
2.16 um on every side for the die.

The outline is fixed at RTL freeze from the synthesized area of the
frozen netlist, by the same calculation with the core height rounded up
to a multiple of eight rows (2.16 um, 45 M4 pitches), so that the macro
pins on the north edge stay on their M4 tracks. The frozen netlist has
13,052.0 um2 of standard cells and 17,702.8 um2 of macros, which at 52%
give 640 rows: a core of 345.6 by 172.8 um and a die of 349.92 by
177.12 um, die_area_um2 = 61,977.8. Cells and macros fill 51.5% of that
core. From RTL freeze on, the flow keeps this outline whatever the
synthesized area.

.. table:: Outline

   ======================= ===================== =====================
   Item                    Estimate              At RTL freeze
   ======================= ===================== =====================
   Standard-cell area      10,000 um2            13,052.0 um2
   Macro area              17,703 um2            17,702.8 um2
   Core outline            326 x 163 um          345.6 x 172.8 um
   Die outline             331.56 x 167.94 um    349.92 x 177.12 um
   die_area_um2            55,682.2              61,977.8
   Utilization             51.7%                 51.5%
   ======================= ===================== =====================

6.2 Latency
-----------

On an idle block the first beat of the first copy is valid at the
egress ports 13 cycles after the packet's first ingress beat, against
the specification's limit of 14. The stages are listed below, with
cycle 0 the cycle in which that beat is on the ingress ports, as the
Rennes-MRE interface specification, section 3.7, counts. The walk uses
the root entry read at admission, because no root write has come since.
The latency run of the testbench measures 13 cycles for each of its seven
packets (FIGURE first_copy_latency_cycles).

.. table:: Latency schedule

   ===== ======================== ===================================================
   Cycle Unit                     Step
   ===== ======================== ===================================================
   0     mre_ingress              First beat at the ingress ports
   1     mre_ingress, mre_admit   Input register, root table read, first cell
                                  written to its bank
   2     mre_admit                Root entry registered, packet pushed into the walk
                                  queue
   3     mre_walker               Walk started, root node read
   4     mre_walker, mre_leg      Node word checked, template read, MTU decision
   5     mre_leg, mre_cursors     Leg issued with a clean syndrome, cursor taken,
                                  packet status looked up
   6     mre_cursors              Pick stage, frame started
   7     mre_cursors, mre_payload Header cell read
   8     mre_cursors, mre_payload First payload cell read
   9     mre_payload, mre_header  Header cell registered and captured
   10    mre_header, mre_aligner  Length, flags, offset and checksum terms, payload
                                  cell taken by the aligner
   11    mre_header, mre_aligner  Checksum folded and header assembled, payload
                                  rotated by 8-byte groups
   12    mre_aligner, mre_egress  Payload rotated by single bytes and merged with
                                  the header, beat loaded into the output register
   13    mre_egress               First beat valid (egr_valid and egr_sop)
   ===== ======================== ===================================================

A long header reads its two cells in cycle 7 as one pair, so the
schedule holds for every IHL while the packet's beats come in
consecutive cycles. A second cell shows in the packet status three
cycles after its beat is on the ports, so a second beat one cycle late
is still seen in cycle 5. With it g cycles late (g of 2 or more), a
fragmented leg of IHL 13 to 15 finds one cell in cycle 5 and waits in
the cursor table for a status probe of its packet. The probe scan
reaches the leg's cursor in a cycle t from 6 to CURSORS + 5, and from
cycle t + 1 the probe looks up that packet in every cycle, because it
keeps its packet while the scan passes free cursors (from cycle 6, if it
already held the packet's number). The leg is picked two cycles after
the first lookup in cycle g + 4 or later, so the first beat comes in
cycle max(g + 4, t + 1) + 10: between g + 14 and max(g + 14,
CURSORS + 16).
Each step assumes that a macro access closes in one
cycle, which rests on the typical-only SRAM views.

6.3 Throughput at peak load
---------------------------

At peak load, back-to-back 1,514-byte packets go to 64-leg groups and
every leg fragments at an MTU of 576. The IPv4 header is 20 bytes, so
each fragment carries P = 8 x floor((576 - 20) / 8) = 552 payload
bytes. The 1,480 payload bytes give three fragments of 552, 552 and
376 bytes, with IP total lengths of 572, 572 and 396 bytes and offsets
of 0, 69 and 138 eight-byte units. With a 14-byte template the frames
are 586, 586 and 410 bytes, or 10, 10 and 7 beats.

Each frame reads one cell for its header and one for every cell that
its payload touches. The payload starts at packet bytes 34, 586 and
1,138 and touches cells 0 to 9, 9 to 17 and 17 to 23, so the frames
need 11, 10 and 8 reads. The buffer delivers one read per cycle to the
egress, so a copy takes 29 cycles for its 27 beats. The egress then
carries 1,582 bytes every 29 cycles, which is 436 Gb/s against the
required 400 Gb/s.

A packet is replicated 64 times, so it takes 64 x 29 = 1,856 egress
cycles. Once the ring is full, ingress carries one packet of 24 beats
in that time.

Short packets are limited by the credit rule to 128 in flight.

6.4 Tree-walk loop
------------------

The tree walk is a one-cycle loop from the node macro's clock, through
the node data wire, the selection among the four node macros, the
child select, the BIST multiplexer and the address wire, back to the
macro's address setup. The macro's clock-to-output is 218 ps and its
setup 50 ps, both from the typical view and derated by 10%. The budget
for the rest of the loop is the period less these and the uncertainty,
divided by the 5% derate.

.. table:: Tree-walk loop budget (estimate)

   ========================================== ===========
   Item                                       Time (ps)
   ========================================== ===========
   Clock period                               1,000
   Setup uncertainty                          -30
   Macro clock-to-output, 218 ps x 1.1        -240
   Macro setup, 50 ps x 1.1                   -55
   Remainder                                  675
   Wire and logic, 675 / 1.05                 about 640
   ========================================== ===========

About 420 ps of the 640 ps is logic, and the rest is wire. The node
macros therefore stand as a two-by-two group around the walker
(section 7).

6.5 Egress ready
----------------

egr_ready arrives 550 ps into the cycle, because the egress pipeline
drives it from its far side. With 30 ps of uncertainty and a register
setup of about 25 ps, about 395 ps remain, or about 375 ps after the
5% derate. In that time ready must reach the enables of the output and
skid registers, which hold a beat and its sideband each, about 1,060
flops in all. A buffer tree over them takes about 290 ps when the
registers lie in a strip along the egress pins with ready entering at
its centre, and they are placed that way (section 7).

Synthesis builds the enable as an OR2 and its complement as a NOR2,
each with about 540 loads. After global placement a flow script
rebuilds both as fixed trees: the gate upsized beside the egr_ready
pin, one BUFx16f trunk buffer, and sixteen BUFx12f leaf buffers, each
at the centre of a column of about 34 loads. Later repair leaves the
trees alone.

6.6 Port budgets
----------------

The port budgets are the specification's. They apply in the func,
capture and mbist modes, with a minimum of zero for hold. The drivers
and loads behind them are derived in the Rennes-MRE timing
constraints, section 3, and the budgets of the test ports in section 2
of that document.

.. table:: Port budgets

   =============== ================= ==================
   Ports           Input delay (ps)  Output delay (ps)
   =============== ================= ==================
   ing_*           400               400
   egr_* outputs                     450
   egr_ready       550
   =============== ================= ==================

6.7 Power grid and static IR drop
---------------------------------

The grid is sized for a static drop of at most 3% per rail at 1.25
times the peak-workload power. Static drop is linear in current, so
at the workload's own power the bar is 3% / 1.25 = 2.4%, which is the
specification's limit for sign-off. The grid is not thinned for
timing.

The macro powers at 1.0 GHz are the block owner's estimates, listed
below with their density at 1.25 times that power.

.. table:: Macro power (estimate)

   ================== ===== ============== =========== ======================
   Macro              Count Each (mW)      Total (mW)  At 1.25 times (W/mm2)
   ================== ===== ============== =========== ======================
   fakeram7_256x256   4     4.0            16.0        1.79
   fakeram_256x128    2     2.2            4.4         1.96
   fakeram_256x64     4     1.2            4.8         2.14
   fakeram7_256x32    1     0.7            0.7         2.49
   fakeregfile_128x64 2     1.4            2.8         6.23
   Total              13                   28.7
   ================== ===== ============== =========== ======================

The payload, node and template macros draw most of the current (25.2
of 28.7 mW) at 1.8 to 2.1 W/mm2. The register files and the root
table draw little in total but are denser. They are 8.36 um wide, so
M5 straps at a pitch of 5.4 um or less cross each of them at least
once.

The workload's activity is taken from the sustained peak-load run, in
the window in which the ring fills while the egress already runs at
full rate. The run prints the window as FIGURE power_window_start_ns
and FIGURE power_window_end_ns. After the ring is full, ingress
carries 24 beats in 1,856 cycles (section 6.3), and an average over
the whole run would understate the ingress activity about 75 times.

The kit's macro views carry a power of their own, which the signoff
power check adds to the figures above. The drop at 1.25 times the
workload is therefore judged for two countings of the macros: the
specified counting, with each macro at its figure above in place of its
Liberty power, and the added counting, with the Liberty power plus that
figure. Both must meet the 3% limit on each rail, and the larger drop
of each rail is the figure handed over. On run 19's database the
macros' views give them 42.6 mW at the workload, so the added counting
carries 154.3 mW against 101.0 mW and gives the larger drop on both
rails (integration notes, section 9).

6.8 Scan and memory BIST
------------------------

Scan stitches about 19,400 core flip-flops into 16 chains of about
1,213. At the shift clock of 100 MHz one load takes 1,213 x 10 ns =
12.1 us.

Memory BIST runs March C- with 10 operations a word on all 13 macros
at once, over the shared BIST bus. The 256-word macros set the length,
so a run takes 10 x 256 = 2,560 cycles, or 2.56 us at 1.0 GHz, plus a
few cycles of read pipeline. The 128-word register files ignore the
operations with address bit 7 set. Before the run, the
block waits 16 cycles for ingress beats in flight (section 8.4).

7. Floorplan
============

The macros stand in one band along the north edge, in the order of the
data flow from west to east. The root table and the two register files
form a column at the west end, near admission and release. The four
node macros form a two-by-two group with their pins facing a shared
channel, where the walker logic sits, so the loop of section 6.4 stays
short. The four payload macros follow as two mirrored pairs. The low
halves of both banks face one channel and the high halves the other,
so each channel carries one half of the write data, the bank read
multiplexer and one half of the read data. The two template macros
close the band at the east end, above the header builder.

The macro pins lie on the west side of each macro on M4, so a pair
faces its channel with one macro at R0 and the other at MY. Macros
are placed R0 or MY only. The stacked node macros stand one M4 pitch
(48 nm) apart, because the lowest pin of the upper macro lies 48 nm
above its edge, and the full-width M4 obstruction of the macro below
counts as wide metal, which needs 72 nm of spacing.

The south band carries the data path. The ingress registers, the skid
buffer, admission and configuration lie in the west under the ingress
pins. Each input port's buffer stands beside its pin, so that the port
carries a short stub and the chip's driver a small load; the wire from
the buffer to the registers is repaired as any other net. The cursor
table, walker control and release lie in the centre.
The header builder, the aligner and the egress registers lie in the
east under the egress pins, with the output and skid registers in a
strip along the pins.

The band holds nine columns of macros, 208.2 um wide in all. At the
estimated width of 326 um, 117.8 um remain for the channels and the
edges. The platform's default halo of 10 um on both sides of every
column would need a band 388.2 um wide, so each halo is set for its
own channel, with placement blockages at the channel mouths. A smaller
synthesized area narrows the channels further. The macros obstruct M1
to M4 only, so the payload buses can cross them on M5 to M7.

8. Power, clock and test structure
==================================

8.1 Power grid
--------------

VDD and VSS bumps each lie on a 50 um pitch over the block, with the
VSS array offset by half a pitch. M9 and M8 carry a mesh under the
bumps and nothing but power. An M9 strap runs under every bump, and
every bump feeds the grid over its pad. M7, M6 and M5 straps are
spaced so that the vertical bus tracks between them stay free, and the
stacked vias from M8 stand only at M7 strap crossings, to keep them out
of the bus tracks on M5 to M7.

The macro supply pins are horizontal M4 straps. M5 straps cross every
macro at a pitch of 5.4 um or less to pick them up. M1 and M2 carry the
row rails.

The core's M5 strap pairs stand 10.8 um apart, and a row's rails reach
M5 only where a pair crosses the row. A row that ends beside a macro is
fed from one side only, from the last pair before its end, so each row
end whose nearest pair lies more than 2.7 um (a quarter pitch) inside
the row gets a pair of its own, 0.6 um inside its end. The grid script
finds these ends from the rows as cut by the placed macros; with the
frozen floorplan they are nine: both ends of the node channel, of the
payload high halves' channel and of the template channel, the east ends
of the channel beside the west column and of the payload low halves'
channel, and the east end of the full-width rows below the band. In run
16, without them, the worst VDD drop of the block (signoff ir 2.68%)
lay at the west end of the payload high halves' channel, 10.5 um from
the first pair, and the worst VSS drop at the east end of the node
channel.

8.2 Clock tree
--------------

The clk tree is rooted at the clk pin in the middle of the south edge.
Macro clock pins hang on the register tree, with no separate macro
tree. Each macro clock pin takes 25 fF, about five times the load of a
leaf, so it gets a BUFx12 of its own, fed from the net that feeds its
nearest leaf buffer. Until the tree is built, the flow constraints
give each clock gate's clock pin a lead of 100 ps over its registers,
which is about the median that run 12's built tree showed (57 to
216 ps), so that placement sees the real budget of the enable paths.
The builder's own non-default rules are off, since repair on them can
stop with ODB-0445. Once the tree's repair is done, every trunk net
(a clock net other than a leaf or a macro clock net) whose cells span
40 um or more gets double spacing on M2 to M7. Run 15 gave the rule to
all 788 trunk nets, most of them short nets under the leaves' parents,
and its detailed route took twice as long as run 12's; the long upper
trunk, which runs beside long signal wires, keeps it. A net that drives
flops never gets the rule. Before the tree's repair, the flops of every
tree net that spans 60 um or more go on new leaf buffers, one for each
cluster of flops within 20 um: the builder left nets of the template
clock branches driving 4 to 6 flops over up to 137 um, whose clock pins
reached 146.5 ps of slew at TT in run 16. Clock gates are ``mre_clock_gate`` wrappers around
ICGx1_ASAP7_75t_R, with the test enable driven by scan_en. The tck tree
is small and is rooted at the tck pin on the west edge.

8.3 Scan
--------

A flow script replaces every core flip-flop by SDFHx1 and stitches 16
chains by location, from scan_in[15:0] to scan_out[15:0] on the west
edge. Each chain takes one horizontal stripe, grouped by clock net, and
each group is walked from its end nearer the last flop so far. Each
chain ends in an AND with test_mode and a buffer at its scan_out pin.
In capture mode the flop at a chain's end is a port register, and the
stitch, made before the tree is built, cannot see its clock arrival.
The ECO stage therefore moves the end of each chain whose last flop is
clocked more than 25 ps from the functional port registers' mean
arrival at the slow corner onto one of the chain's last 256 flops,
within 12.5 ps of that mean and nearest the old end where one is, and
joins the moved flop's two neighbours. The chain keeps its flops and
its number of inverting links.
Timing repair may upsize the scan flops to SDFHx2 to SDFHx4. The TAP domain is not scanned. In the RTL, scan_in is not read
and scan_out is driven low.

8.4 Memory BIST and the TAP
---------------------------

mre_tap implements the IEEE 1149.1 state machine with IDCODE, BYPASS,
BIST_CTRL and BIST_STATUS, as given in the Rennes-MRE interface
specification, section 8. mre_mbist runs the March test on every macro
at 1.0 GHz over the BIST ports of the wrappers.

BIST starts only on an idle core, because the traffic manager may
already hold credits that the core cannot take back. A request is
refused while the ring, the walk side or the frame side is busy
(ring_idle, walk_busy, frame_busy). On an idle core mre_mbist raises
bist_hold, which raises ing_credit_init, waits 16 cycles for beats in
flight, which are stored as usual, and checks again. If the core is
then not idle, the request is refused and credits restart as after a
reset. Otherwise mre_mbist takes the macros (bist_run). After the run, or an abort by a cancel or a TAP
reset, the tables hold test patterns. ing_credit_init then stays high
until the next core reset and its root sweep, so no packet can be
replicated by a test pattern.

8.5 Spare cells
---------------

The base carries spare cells, so that a functional fix found in the
chip's verification can be made in metal only. They are placed in
modules of 25 cells after global placement, then legalized and routed
with the rest of the block. Every spare instance's name begins with
``spare_``, and a module's cells share the prefix ``spare_mNN``.

The mix of a module covers what a fix of control logic needs: an
inversion or a buffer on a net, a gate of two inputs of either
polarity, an and-or or or-and term, a parity term, a select and a
register. Every kind has two cells or more, so that a fix which uses
one still leaves a free spare of that kind in the module, and the
coverage below holds on the ECO's database too. The table below gives
one module.

.. table:: Cells of one spare module

   ======== ================ ===== ===================================
   Kind     Master           Count Inputs
   ======== ================ ===== ===================================
   inv      INVx2, INVx3     2, 1  tie-low net
   buf      BUFx2, BUFx4     1, 1  tie-low net
   nand2    NAND2x1          2     tie-low net
   nor2     NOR2x1           2     tie-high net
   and2     AND2x2           2     tie-low net
   or2      OR2x2            2     tie-high net
   aoi22    AOI22x1          2     tie-low net
   oai22    OAI22x1          2     tie-high net
   xor      XOR2x1, XNOR2x1  1, 1  tie-low net
   mux      AO22x1           2     tie-low net (AO22 serves as MUX2)
   flop     DFFHQNx1         2     D on the tie-low net, CLK on clk
   tie      TIELOx1, TIEHIx1 1, 1  none
   ======== ================ ===== ===================================

All are LVT cells (suffix _ASAP7_75t_L), like the logic. The x2 to x4
drives let a used spare drive a local net of a few loads without a
buffer of its own. Three inverters let an inverter pair serve as a
buffer and leave one free. Both tie nets carry loads, and a fix that
needs a constant 1 (a NAND2 used as an inverter) finds it in the
module. Spare gate outputs are left open. Gates and tie cells are
marked do-not-touch, so that repair neither sizes nor removes them.
The flops are left unmarked, because the tree builder stops on a
marked sink (ODB-0370).

A spare flop with its clock pin tied would be an unclocked register,
which the constrained check fails in every mode. The spare flops
therefore join the register clock net after global placement, before
the tree is built, and become sinks of the tree like any register.
They are DFFHQNx1, a non-scan master, because the scan stitching takes
every SDF* cell. A spare flop used by an ECO is on no scan chain, so
its logic is not covered by scan and the scan flush does not see it.

The modules stand on a lattice that has a point within 20 um
(Manhattan) of every point of the core: rows of points 20 um apart,
with points 40 um apart in each row and every other row shifted by
20 um. A point is kept where a legal site outside the placement
blockages lies within 6 um of it. Where the lattice leaves a sample of
the rows more than 21 um from every module, which happens in the
channels between the macros, a module is added at the site that covers
most of the samples still uncovered. The 9 um left to the bar of 30 um
below take the spread of a module's cells and their legalization. On
run 19's placement the script gave 83 modules (63 on the lattice and
20 in the channels), 2,075 cells of 243.2 um2 (1,909 spares and 166
ties), which is 2.2% of the placed logic cells and 0.4% of the core
area. The worst distance from a logic cell to a spare of one kind was
26.8 um after legalization, and 27.2 um once the clock tree was built
(run 20). On the final database of release 1.1 (run 22) the spares are
2,075 cells of 243.2 um2, 1.94% of the 107,153 logic cells, the worst
distance is 27.5 um, and cells and macros together fill 56.6% of the
core.

8.6 Spare check
---------------

The spare check (``make spare-check``) reads the final database, or a
placed one, and judges the spares. A spare's kind follows its master
family, never its name. A spare is free while every input lies on a
net driven by a spare tie cell and its output drives no pin, the clock
pin of a spare flop excepted. It counts as used once an input is moved
to another driven net or its output drives a pin, and a spare tie cell
counts as used once it drives a cell that is not a spare. Used spares
are listed by name. An open input never makes a spare used.

Logic cells are the standard cells other than the spares that have a
signal pin, tie cells of the base design included, and fill, tap and
decap cells and the macros left out. A clock net is one that the clk
or tck port reaches through buffers, inverters and clock gates. A scan
net is the net of scan_en, of a scan port or of the SI or SE pin of a
scan flop, or a net that scan_en reaches through buffers. The check
fails on any of the items below, and when it cannot run (a missing or
unreadable database, no spare, a missing clk, tck or scan_en port, or
a spare whose name or master fits no kind).

.. table:: Items of the spare check

   ================= ==================================================
   Item              Bar
   ================= ==================================================
   spares_masters    Every spare is named spare_mNN\_ and has the
                     master of a kind, and none has a scan master.
   spares_count      Every kind has a free spare.
   spares_coverage   Every placed logic cell lies within 30 um
                     (Manhattan, centre to centre) of a free spare of
                     each kind but tie.
   spares_inputs     Every input of a free spare is on a spare tie
                     net, and the clock pin of a free flop is on the
                     clk tree.
   spares_outputs    No spare drives a pin while all its inputs are
                     still tied, since it would drive a constant into
                     the logic.
   spares_clock_scan No pin of a spare gate, free or used, is on a
                     clock or scan net.
   ================= ==================================================

Because the rules on tied inputs and coverage apply to free spares
only, the check still passes on a later ECO database that uses some
spares, as long as every kind keeps a free spare in reach. An ECO that
uses every cell of one kind in a module can leave cells beyond 30 um of
that kind, and the check then fails on that database.

8.7 root_mismatch change of release 1.3
---------------------------------------

Release 1.3 changes counter 20, root_mismatch, so that it counts only
walks that ended cleanly: with no walk error, no uncorrectable node
read, and issued legs that differ from the root entry's leg count
(Rennes-MRE interface specification, section 3.2). Releases 1.0 to 1.2
also count walks cut short by the leg limit, a stack overflow or an
uncorrectable read, which walk_errors and ecc_uncorrectable already
show.

Releases 1.3 and 1.3.1 carry the change in metal only, on spare cells
of release 1.2's layout, with the patches, edit file and sign-off
configuration in ``eco/root_mismatch`` and
``signoff/mre_root_mismatch.toml``, and are rebuilt from their own
commits. From release 1.4 the change is in the RTL, the model, the
testbench and its cases, and the layout is built from that RTL. The
reason for this RTL change after freeze is the function released in
1.3.

In mre_walker the walk error enters as a gate on the input of the
root_mismatch event register. An uncorrectable read needs one bit a
walk, uncorrectable_seen_q, which a walk start clears and an
uncorrectable node read sets, and which the input of the event
register reads when the walk ends. Reading it there, and not in
mre_config, keeps the verdicts of back-to-back walks apart, because a
new walk can start in the cycle in which the last one ends. The bit
has no reset. A walk start clears it before any walk can end, a core
reset ends every walk, and BIST holds walks off, so no walk can read a
value left from power-up, a reset or a BIST run.

The bit is set from the next state of the ecc_uncorrectable event
register, one cycle ahead of that register. An uncorrectable read
flagged in cycle e replays the node and lets the walk end in cycle e +
2 at the earliest, so the bit is set before its walk ends. An assertion
in mre_walker states that no walk ends in the cycle of an
uncorrectable read or in the cycle after it.

The bit is an ordinary register of the walker. The flow swaps it for a
scan flop and stitches it into a chain like every other core register,
so scan loads and observes it.

9. Open items
=============

The open items below remain.

.. table:: Open items

   =================================== ===========================================
   Item                                Closed by
   =================================== ===========================================
   Outline and standard-cell area      Synthesis of the frozen RTL (section 6.1)
   Macro timing at SS and FF           Typical-only views, derated (estimate)
   Macro power                         Block owner's figures (estimate)
   =================================== ===========================================
