..
   =====================================================================
   interface.rst    Ports, tables, commands and behaviour at the ports
   =====================================================================

==================================
Rennes-MRE interface specification
==================================

1. Overview
===========

The ``mre`` block replicates and fragments packets for one 400G egress
pipeline. It receives 64-byte beats from the traffic manager on the
ingress bus, stores each packet once, walks the packet's multicast tree
and sends one copy for every node of the tree on the egress bus. A copy
whose IPv4 packet exceeds the MTU of its leg is sent as fragments. This
document states everything that can be observed at the ports and
through the configuration tables. A testbench can be written from it
alone.

Byte 0 of a beat is carried in bits 7:0 of the data bus and byte 63 in
bits 511:504. Multi-byte fields inside packets are in network order
(most significant byte first). Fields of configuration commands and of
table entries are little-endian bit vectors, with bit 0 of a field in
bit 0 of its lowest byte.

2. Ports
========

2.1 Clocks and resets
---------------------

The block has two clocks and two resets. The two clocks are
asynchronous to each other.

.. table:: Clock and reset ports

   ========= === ===== ====================================================
   Port      Dir Width Function
   ========= === ===== ====================================================
   clk       in  1     Core clock, 1.0 GHz (100 MHz in scan shift)
   rst_n     in  1     Core reset, active low, asynchronous assertion
   tck       in  1     Test access port clock, 50 MHz
   trst_n    in  1     Test access port reset, active low, asynchronous
   ========= === ===== ====================================================

2.2 Ingress bus
---------------

The ingress bus carries beats from the traffic manager. A beat is
transferred in every cycle in which ing_valid is high. There is no
ready signal: the traffic manager sends a beat only against a credit
(section 5). Sideband signals marked *SOP* are sampled only on the
first beat of a packet.

.. table:: Ingress ports

   =============== === ===== ======================================================
   Port            Dir Width Function
   =============== === ===== ======================================================
   ing_valid       in  1     Beat valid
   ing_sop         in  1     First beat of a packet
   ing_eop         in  1     Last beat of a packet
   ing_empty       in  6     Unused bytes of the last beat (not used, see 4.2)
   ing_len         in  14    Packet length in bytes, *SOP*
   ing_group       in  8     Multicast group, *SOP*
   ing_cfg         in  1     Configuration packet, *SOP*
   ing_data        in  512   Beat data
   ing_credit      out 1     One credit returned in this cycle
   ing_credit_init out 1     Traffic manager must clear its credit count
   =============== === ===== ======================================================

2.3 Egress bus
--------------

The egress bus is a valid/ready link. A beat is transferred in every
cycle in which egr_valid and egr_ready are both high. egr_valid never
waits for egr_ready, and the beat and its sideband are held until they
are transferred.

.. table:: Egress ports

   ========== === ===== ==========================================================
   Port       Dir Width Function
   ========== === ===== ==========================================================
   egr_valid  out 1     Beat valid
   egr_ready  in  1     Beat accepted
   egr_sop    out 1     First beat of a frame
   egr_eop    out 1     Last beat of a frame
   egr_empty  out 6     Unused bytes of the last beat, valid with egr_eop
   egr_port   out 8     Egress port of the copy, valid with egr_sop
   egr_cfg    out 1     Readback frame, valid with egr_sop
   egr_data   out 512   Beat data
   ========== === ===== ==========================================================

Bytes of the last beat beyond the frame length (the last egr_empty
bytes) have no defined value.

2.4 Test ports
--------------

The test ports are on the west edge.

.. table:: Test ports

   ========== === ===== ===========================================================
   Port       Dir Width Function
   ========== === ===== ===========================================================
   tms        in  1     Test mode select, sampled on the rising edge of tck
   tdi        in  1     Test data in, sampled on the rising edge of tck
   tdo        out 1     Test data out, changes on the falling edge of tck
   test_mode  in  1     Scan test mode, bypasses the core reset synchronizer
   scan_en    in  1     Scan shift enable
   scan_in    in  16    Scan chain inputs
   scan_out   out 16    Scan chain outputs
   ========== === ===== ===========================================================

test_mode and scan_en must be low in functional operation. The scan
chains are stitched in the layout. In the RTL, scan_in is not read and
scan_out is driven low.

3. Packets and copies
=====================

3.1 Packet format
-----------------

A data packet starts with a 14-byte Ethernet header: destination
address (bytes 0 to 5), source address (bytes 6 to 11) and EtherType
(bytes 12 and 13). The packet is classified from its first beat.

.. table:: Packet classes

   ======= ==================================================================
   Class   Condition
   ======= ==================================================================
   IPv4    EtherType 0x0800, byte 14 has version 4 and IHL of 5 or more, and
           14 + 4 x IHL is not more than ing_len
   IPv6    EtherType 0x86DD
   Other   Every other packet
   ======= ==================================================================

In what follows, L is the declared length (ing_len), H = 4 x IHL is the
IPv4 header length, and the L3 length of a packet is L - 14.

3.2 Replication
---------------

The group (ing_group) selects a root entry (section 6.2). A packet
whose root entry has a leg count of zero when the packet is admitted is
dropped and counted (zero_leg_drops). Its descriptor and the cells of
its first beats, written before the root entry was read, stay allocated
until the release head passes the packet, which shows only in STATUS
and in the timing of credits. Otherwise the packet is stored,
and its tree walk later reads the root entry again and visits the
nodes of the tree depth-first. Each node that is read without an
uncorrectable error is one leg: one copy of the packet for the egress
port, template and MTU profile that the node names.

The walk starts at the root entry's node. At each node the walk goes
to the left child if the left fanout is not zero. If the right fanout
is also not zero, the right child is pushed on a stack of seven
entries. If the left fanout is zero and the right fanout is not, the
walk goes to the right child. A node with both fanouts zero makes the
walk continue from the stack's top entry, which is popped. The walk
ends when the stack is empty at such a node.

A walk also ends, and walk_errors counts it, when:

* 64 legs have been issued and the tree holds further nodes (a child
  to follow or a stacked entry), or
* a push finds the stack full (seven entries). The node that pushes
  still issues its leg.

The legs issued until then are sent. A node whose check bits show an
uncorrectable error issues no leg, and its children are not visited.
It is counted in ecc_uncorrectable, and the walk continues from the
stack, or ends without an error when the stack is empty. A single-bit error is corrected and counted in ecc_corrected,
and the walk goes on exactly as with the corrected entry. Every ended
walk is counted in walks_ended.

The leg count is read only for this drop and for root_mismatch, which
shows a root entry that disagrees with its tree. A walk is counted in
root_mismatch when all of these hold:

* it ended with no walk error (not by the leg limit or a stack
  overflow),
* none of its node reads had an uncorrectable error, and
* its issued legs differ from the root entry's leg count.

A walk that starts on an entry whose count has become zero still walks
its tree, and is counted in root_mismatch if it issues a leg. Release
1.3 brought the first two conditions in. Releases 1.0 to 1.2 count
every walk whose issued legs differ from the leg count, so a walk cut
short by the leg limit, a stack overflow or an uncorrectable read
counts there as well as in walk_errors or ecc_uncorrectable.

Copies of one packet, and copies of different packets, may leave in
any order. The frames of one copy leave in order of their fragment
offset, and frames of other copies may be sent between them. A frame is
sent whole once its first beat has been sent: no beat of another frame
is sent between its first and last beat. egr_valid may be low between
the beats of a frame.

3.3 Header rewrite
------------------

Every frame starts with the L2 header built from the leg's template
(section 6.4) in place of the packet's 14-byte Ethernet header. The
template gives the destination and source addresses and, when its VLAN
flag is set, a 4-byte 802.1Q tag (TPID 0x8100 followed by the
template's TCI). The EtherType of the packet follows. The new L2 header
is T = 14 bytes long, or 18 with the tag.

3.4 MTU and fragmentation
-------------------------

The leg's MTU profile gives its MTU in bytes of L3 length. A leg whose
L3 length is at most its MTU is sent as one frame: the new L2 header
followed by bytes 14 to L - 1 of the packet, unchanged. Its frame
length is T + L - 14.

A leg whose L3 length exceeds its MTU is handled by class. The first
row that matches applies.

.. table:: Oversize legs

   =================== ============================================ ================
   Case                Action                                       Counter
   =================== ============================================ ================
   IPv4 with DF set    Dropped                                      df_drops
   IPv4, MTU < H + 8   Dropped                                      mtu_drops
   IPv4 otherwise      Fragmented as below                          fragments
   IPv6 or other       Dropped                                      nonip_drops
   =================== ============================================ ================

A fragmented leg carries D = L - 14 - H bytes of IPv4 payload in
fragments of P = 8 x floor((MTU - H) / 8) bytes, the last one holding
the rest. It has n = ceil(D / P) fragments. Fragment k (from 0) carries
payload bytes k x P to min((k + 1) x P, D) - 1, counted from the end of
the IPv4 header, and its frame is the new L2 header, the rewritten IPv4
header of H bytes, and that payload. In the IPv4 header of fragment k:

* Total length is H plus the fragment's payload bytes.
* Fragment offset is the packet's offset plus k x P / 8, modulo 8192.
* MF is set for k < n - 1, and is the packet's MF for the last one.
  DF and the reserved flag keep their values.
* In fragments with k of 1 or more, each option whose copied flag
  (bit 7 of its type byte) is clear is overwritten with no-operation
  bytes (0x01), over its whole length. Options are parsed from byte 20
  of the header: type 0 (end of list) overwrites itself and every
  following header byte; type 1 is one byte long; any other type takes
  its length from the next byte. A length below 2, or one that runs
  past the header, ends the parse and leaves the remaining bytes as
  they are. Fragment 0 keeps every option.
* The header checksum is updated incrementally from the packet's own
  checksum HC. With m the old and m' the new value of every 16-bit
  header word that changed, HC' = ~fold(~HC + sum(~m + m')), where the
  sum is an ordinary integer sum of 16-bit values and fold adds the
  carries above bit 15 back in until the value fits in 16 bits. A
  header with a wrong checksum therefore keeps it wrong.

Every other header byte is copied. The IPv4 total length field of the
packet is not read. The payload is the packet's bytes from 14 + H to
L - 1.

Each frame reads the packet's first cell for its header, and its first
two cells when 14 + H exceeds 64, so a fragment costs one buffer read
more than its payload cells.

3.5 Declared length
-------------------

ing_len is authoritative. A packet is expected to have B = ceil(L / 64)
beats.

.. table:: Length cases

   ================================= ======================================================= ===============
   Case                              Action                                                  Counter
   ================================= ======================================================= ===============
   L below 64 or above 9,216         Packet dropped, its beats discarded                     length_drops
   More than B beats                 Beats after beat B discarded                            long_packets
   Fewer than B beats                Missing bytes read as zero in every copy                short_packets
   Beat outside a packet             Discarded                                               framing_drops
   First beat while a packet is open The open packet ends with the beats it has, and is      short_packets
                                     short if it has fewer than B
   ================================= ======================================================= ===============

A packet dropped for its length, a configuration packet included,
counts in length_drops alone. A zero-leg packet with too many or too
few beats also counts in long_packets or short_packets.

ing_empty is not used. Only the beats received are stored, and a short
packet's missing cells take no buffer space.

3.6 Cut-through
---------------

A copy may start before the packet's last beat has arrived only if, at
the packet's first beat, the buffer had free cells for all B beats and
at least one descriptor stayed free after the packet's own. Otherwise
the packet is read only once it is complete. A read of a cell waits
until the cell has been written.

3.7 Latency and throughput
--------------------------

On an idle block with egr_ready high, the first beat of the first copy
(egr_valid and egr_sop high) is presented at most 14 cycles after the
cycle in which the packet's first beat is on the ingress ports. The
limit holds with the packet's beats in consecutive cycles. A second
beat that comes one cycle late delays no copy. One that comes g cycles
late, with g of 2 or more, delays the first copy of a fragmented leg
whose headers end past byte 63 (IHL of 13 to 15), because the leg then
waits for a status check of its cursor that finds the second cell
written: that copy is presented at least g + 14 cycles after the first
beat, and at most g + 14 or CURSORS + 16 cycles after it, whichever is
larger. CURSORS is the block's number of fragment cursors, from 8 to
24, and 8 in this build, so that the bound is 24 cycles for g up to 10.

The egress bus sends one beat per cycle while frames are ready and
egr_ready is high, except for one buffer-read cycle per frame for its
header. At the peak load (1,514-byte packets to 64-leg groups, every
leg fragmenting at an MTU of 576) each copy is three frames of 586, 586
and 410 bytes (27 beats) that take 29 cycles, or 436 Gb/s of frame
data.

4. Ingress
==========

4.1 Beats
---------

A beat that arrives while the core is in reset, or while
ing_credit_init is high, is discarded. Such beats outside reset are
counted in framing_drops. The one exception is the drain before a BIST
run (8.2): beats that the traffic manager sent against credits before
it saw ing_credit_init are stored as usual. The traffic manager must
stop sending within 12 cycles of ing_credit_init rising.

4.2 Configuration packets
-------------------------

A packet with ing_cfg set on its first beat is a configuration packet.
It is not stored and has no copies. Each of its beats carries one
command in bytes 0 to 31, and bytes 32 to 63 are ignored. A beat of
which fewer than 32 bytes lie within the declared length carries no
command. The length rules of 3.5 apply, except that nothing is padded.
Commands are executed in order, one per cycle, in the order in which
their beats arrive, and are counted in config_commands.

5. Credits
==========

One credit stands for one beat. The block returns at most one credit
per cycle by a one-cycle pulse on ing_credit. It counts the credits that
the traffic manager holds (returned less beats received) and returns
one whenever that count is below both the free cells and the free
descriptors. Free cells exclude cells allocated to beats that are
waiting to be written. A configuration beat holds no cell, so its
credit comes back at once.

ing_credit_init is high from the core reset until the first credit is
returned after it. While it is high, the traffic manager clears its
credit count and sends nothing. After a core reset, the block writes
every root entry to zero (a sweep of 256 cycles) before it returns the
first credit. The block also raises ing_credit_init to withhold credits
for memory BIST (section 8).

6. Configuration tables
=======================

6.1 Commands
------------

A command occupies 32 bytes.

.. table:: Command format

   ======== ======= ============================================================
   Bytes    Field   Meaning
   ======== ======= ============================================================
   0        opcode  0x01 write, 0x02 read, any other value no operation
   1        table   Table number (6.2 to 6.7)
   2 to 3   index   Entry index, little-endian
   4 to 7   tag     Returned unchanged in the readback frame
   8 to 23  data    Entry value, little-endian, bit 0 in bit 0 of byte 8
   24 to 31 -       Reserved, ignored
   ======== ======= ============================================================

.. table:: Tables

   ===== ========= ======= ========================================== =========
   Table Name      Entries Entry                                      Access
   ===== ========= ======= ========================================== =========
   0     ROOT      256     Root entry of a group, 32 bits             read/write
   1     NODE      1,024   Replication node, 57 data bits             read/write
   2     NODE_RAW  1,024   Node with its check bits, 64 bits          read/write
   3     TEMPLATE  512     Rewrite template, 128 bits                 read/write
   4     MTU       16      MTU profile, 14 bits                       read/write
   5     COUNTER   21      Event counter, 32 bits                     read
   6     STATUS    3       Buffer and credit state                    read
   ===== ========= ======= ========================================== =========

A write to a read-only table, to an index beyond the table, or to a
table number above 6 has no effect. A read of an index beyond the table,
or of a table number above 6, returns zero. Reserved bits are written
as given and read back as stored, except in NODE, where only the 57
data bits are used.

6.2 ROOT
--------

.. table:: Root entry

   ======= ========= ===========================================
   Bits    Field     Meaning
   ======= ========= ===========================================
   9:0     node      Index of the tree's first node
   16:10   legs      Leg count, 0 to 64; 0 drops the group's packets
   31:17   -         Reserved
   ======= ========= ===========================================

6.3 NODE and NODE_RAW
---------------------

.. table:: Node entry

   ======= ============ =========================================
   Bits    Field        Meaning
   ======= ============ =========================================
   9:0     left         Left child
   19:10   right        Right child
   26:20   left_fanout  Nodes reachable through the left child
   33:27   right_fanout Nodes reachable through the right child
   41:34   port         Egress port of the leg
   50:42   template     Rewrite template of the leg
   54:51   mtu          MTU profile of the leg
   56:55   -            Reserved
   ======= ============ =========================================

A fanout counts only for being zero or not.

A write to NODE stores the 57 data bits with seven check bits computed
by the block. NODE_RAW writes and reads the stored 64-bit word
unchanged, so a test can store a word with chosen errors. A read of
NODE returns the stored 64-bit word too.

The stored word is an extended Hamming code. Code positions 1 to 63
hold the check bits c0 to c5 at positions 1, 2, 4, 8, 16 and 32 and
the data bits d0 to d56 at the other positions in ascending order (d0
at position 3, d1 at 5, d2 at 6, d3 at 7, d4 at 9, and so on). Check bit
ci is the XOR of the data bits whose position has bit i set. Bit 63 of
the stored word, p, is the XOR of all 63 other stored bits.

.. table:: Stored node word

   ======= ===========================
   Bits    Content
   ======= ===========================
   56:0    d56 to d0
   62:57   c5 to c0
   63      p
   ======= ===========================

On a read the syndrome s (the check bits recomputed from the data,
XOR the stored ones) and the parity q (the XOR of all 64 stored bits)
give the outcome.

.. table:: Check outcomes

   ============= ============= ================================================
   s             q             Outcome
   ============= ============= ================================================
   0             0             Clean
   any           1             Single error at position s (0: the parity bit),
                               corrected
   not 0         0             Uncorrectable
   ============= ============= ================================================

Corrected words are not written back.

6.4 TEMPLATE
------------

.. table:: Template entry

   ======= ========= ===============================================
   Bits    Field     Meaning
   ======= ========= ===============================================
   47:0    da        Destination address, byte 0 of the frame in 7:0
   95:48   sa        Source address, byte 6 of the frame in 55:48
   111:96  tci       802.1Q TCI, sent as bits 103:96 then 111:104
   112     vlan      Insert the 802.1Q tag
   127:113 -         Reserved
   ======= ========= ===============================================

The address fields hold the frame's bytes in the order sent: bits 7:0
are the first byte on the wire.

6.5 MTU
-------

Each of the 16 profiles holds an MTU of 0 to 16,383 bytes in bits 13:0.
After a core reset every profile holds 9,216.

6.6 COUNTER
-----------

Counters are 32 bits wide, wrap around, and are cleared by a core
reset. Writes are ignored.

.. table:: Counters

   ===== =================== ================================================================
   Index Name                Event
   ===== =================== ================================================================
   0     data_packets        Data packet stored
   1     config_packets      Configuration packet received
   2     config_commands     Command executed (write or read)
   3     length_drops        Packet dropped for its declared length
   4     zero_leg_drops      Packet dropped for a zero leg count
   5     long_packets        Packet with beats beyond its declared length
   6     short_packets       Packet ended before its declared length
   7     framing_drops       Beat outside a packet, or during ing_credit_init
   8     legs_issued         Leg issued by a walk
   9     copies_completed    Last beat of a copy's last frame transferred
   10    fragments           Frame of a fragmented leg transferred
   11    df_drops            Oversize IPv4 leg with DF set
   12    nonip_drops         Oversize IPv6 or other leg
   13    mtu_drops           Oversize IPv4 leg with an MTU below H + 8
   14    ecc_corrected       Node read with a single-bit error
   15    ecc_uncorrectable   Node read with an uncorrectable error
   16    walk_errors         Walk ended by the leg limit or a stack overflow
   17    walks_ended         Walk ended, for any reason
   18    readback_frames     Readback frame transferred
   19    readback_drops      Read response lost because the readback queue was full
   20    root_mismatch       Walk ended cleanly with legs that differ from the root leg count
   ===== =================== ================================================================

ecc_corrected and ecc_uncorrectable count only the reads of the nodes
that a walk visits. A configuration read of NODE or NODE_RAW returns the
stored word unchecked, and the read that the walker makes behind the
64th leg or behind a stack overflow, which the walk does not use, is
not counted.

walks_ended lets software learn when nodes of a replaced tree are no
longer read: once it has advanced by the number of packets that were
stored before the root entry was switched, the old nodes are free.

6.7 STATUS
----------

.. table:: Status entries

   ===== ================== ======================================
   Index Name               Value
   ===== ================== ======================================
   0     free_cells         Payload cells not allocated, 0 to 512
   1     free_descriptors   Descriptors not allocated, 0 to 128
   2     credits_held       Credits held by the traffic manager
   ===== ================== ======================================

7. Readback
===========

A read command produces one readback frame of one beat (egr_sop and
egr_eop high, egr_empty zero, egr_cfg high, egr_port zero). Bytes 0 to
7 repeat the command's bytes 0 to 7, bytes 8 to 23 hold the entry,
zero-extended, and bytes 24 to 63 are zero. Readback frames leave in
the order of their commands, between data frames. Up to four responses
wait in the readback queue, and up to two more in the egress output and
skid registers. A read that finds four waiting in the queue is executed
but its response is dropped and counted in readback_drops. A response
leaves the queue in the cycle in which the egress takes it, and a
response that completes in that cycle takes its place.

8. Memory BIST and the TAP
==========================

8.1 TAP
-------

The TAP follows the IEEE 1149.1 state machine, with a 4-bit
instruction register that captures 0b0001. Test-Logic-Reset is entered
by trst_n or by five tck cycles with tms high, and selects IDCODE.

.. table:: Instructions

   ======= =========== ======= ====================================================
   Code    Name        DR bits Function
   ======= =========== ======= ====================================================
   0b0001  IDCODE      32      Captures 0x14D52001
   0b0010  BIST_CTRL   1       Update-DR with 1 requests a BIST run, with 0 cancels
   0b0011  BIST_STATUS 16      Captures the BIST status
   0b1111  BYPASS      1       Bypass register; also for every other code
   ======= =========== ======= ====================================================

IDCODE holds version 1, part number 0x4D52 and a manufacturer field of
zero that chip integration replaces. BIST_CTRL is updated on the tck
edge that enters Update-DR, so a request or a cancel takes effect in
Update-DR and needs no further tck cycle, also when tck stops in
Run-Test/Idle.

.. table:: BIST status

   ======= ========= ================================================
   Bits    Field     Meaning
   ======= ========= ================================================
   12:0    fail      One bit per macro, set if its March test failed
   13      done      A run has completed
   14      refused   The last request was refused
   15      busy      A request is outstanding
   ======= ========= ================================================

The fail bits are in this macro order: payload bank 0 low and high
halves, bank 1 low and high halves (bits 0 to 3), descriptor (4),
packet state (5), root (6), nodes 0 to 3 (7 to 10), templates 0 and 1
(11 and 12).

8.2 BIST run
------------

A request is refused, without any effect on traffic, when the core is
not idle: a packet stored or open, or a frame or readback not yet sent.
Otherwise the block raises ing_credit_init, waits 16 cycles for beats
in flight, which are stored as usual, and checks again. If the core is
then not idle, the request is refused, and credits are returned again as
after a reset. If not, a March C- test (10 operations per word, with
all-zero and all-one words) runs on all 13 macros at the core clock,
and done is set with the fail bits. ing_credit_init then stays high
until the next core reset, because the tables hold test patterns. A
cancel, or a TAP reset, during a run stops it without setting done or
fail bits. The core then also keeps ing_credit_init high until its next
reset. A cancel during the 16-cycle
drain releases ing_credit_init, and the request gets no answer. A new
request clears the previous result, and a second run without a core
reset between is allowed. trst_n clears the TAP's copy of the status,
while a reset by tms withdraws the request and keeps the status. A
request still outstanding at a core reset is not started again: the TAP
shows it as busy until it is cancelled. A run that completed before the
reset keeps its done and fail bits.

8.3 Resets
----------

.. table:: Reset effects

   ======================= ===========================================================
   Reset                   Effect
   ======================= ===========================================================
   rst_n alone             Every packet in flight is discarded; egr_valid falls at once
                           and an open egress frame ends without its last beat;
                           counters and MTU profiles return to their reset values;
                           the root sweep runs and credits restart with
                           ing_credit_init. Node and template entries keep their
                           values. The TAP and its BIST status are not affected.
   trst_n alone            The TAP returns to Test-Logic-Reset; an outstanding BIST
                           request is withdrawn (a running BIST stops, see 8.2).
                           With no BIST running, traffic is not affected.
   ======================= ===========================================================

The core reset takes effect two to three clk cycles after rst_n falls
and ends two to three cycles after it rises, because rst_n passes a
synchronizer. An egress receiver drops an open frame when it sees the
next egr_sop. A request or acknowledge between the TAP and the core
that is left high by a reset of the other side is not taken as a new
event: after its reset each side waits to see the other's signal low.
The core waits until it has seen the request low for four clk cycles in
a row. A request whose Update-DR is entered up to three clk cycles after
rst_n rises (give or take a cycle for the synchronizers) can therefore
also be taken as one left across the reset, and shows busy until it is
cancelled.

9. Where requests meet
======================

.. table:: Outcome of simultaneous requests

   ============================================= ====================================================
   Requests                                      Outcome
   ============================================= ====================================================
   Configuration write and a walk's read of the  The command takes the memory in its cycle and the
   same node, root or template entry             reader waits. A walk that reads before the write sees
                                                 the old entry, one after it the new. Trees are
                                                 therefore changed by building the new tree in free
                                                 nodes and switching the root entry with one write.
   Configuration write, and a data packet whose  The packet sees the new entry.
   first beat follows the command's beat on the
   ingress bus
   Root entry rewritten while packets of the     Each packet uses the root entry read when its walk
   group wait for their walk                     starts.
   Two completions or drops on one reference     Both are counted; the order is free.
   count in one cycle
   Release of the oldest packet and allocation   Allocation may use a cell or descriptor in the cycle
   at the ring's wrap                            after its release, never in the same cycle.
   Readback and data frames                      Readback frames are sent between data frames, never
                                                 inside one. Their order against data frames is free.
   BIST request and traffic                      Refused unless idle (8.2).
   MTU profile write and a leg's decision        A leg decided in the cycle after the write uses the
                                                 new value. The order against earlier legs is free.
   Cut-through read and the write of one cell    The read waits for the write.
   Ingress write and egress read of one bank     The read goes first, unless the ingress skid buffer
                                                 is nearly full; then the read waits one cycle.
   ============================================= ====================================================
