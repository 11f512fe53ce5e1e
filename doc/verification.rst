..
   =====================================================================
   verification.rst    Reference model, testbench and runs
   =====================================================================

=============================
Rennes-MRE verification plan
=============================

1. Design
=========

The ``mre`` block is verified at its ports against the Rennes-MRE
interface specification. Three parts do the work. A packet-level
reference model in Python (``model/mre_model.py``) gives, for every
packet, the frames that each of its copies must produce, together with
the drops, counters and readback frames. A case generator
(``model/make_cases.py``) drives the model with the stimulus of each
run and writes the stimulus and the expected results as
``$readmemh`` files under ``tests/cases/``. The self-checking testbench
(``tb/mre_tb.sv``) plays the stimulus into the block as the traffic
manager would, collects every egress frame and matches it against the
expected copies, and reads the counters back at the end of each phase.

The model and the testbench were written from the interface
specification alone. Every expected value comes from the model, never
from the RTL.

2. Reference model
==================

The model takes configuration commands and ingress beats and returns
frames (port, bytes, readback flag), drops, counters and readback
frames. It covers the following:

* framing of ingress beats, with long, short, oversize and undersize
  packets, beats outside a packet and a first beat while a packet is
  open
* classification into IPv4, IPv6 and other packets
* the depth-first walk with its stack of seven entries, the limit of 64
  legs, the stack overflow (where the pushing node still issues its
  leg) and the root leg-count check
* the SEC-DED node code, with correction of a single error and
  detection of a double error
* the MTU decision per leg and IPv4 fragmentation, with the option
  overwrite after the first fragment and the incremental header
  checksum
* the rewrite templates with and without the 802.1Q tag
* commands, table reads and writes, out-of-range indices and the
  readback frame format

The model has no notion of time. The order of copies and of frames of
different copies, cut-through and the order of releases are left to the
block, and the testbench checks only what the specification fixes.
Where the outcome depends on timing, the generator gives the packet
two alternatives or gives a counter a range (section 4).

``model/test_mre_model.py`` holds the tests of the model itself. Run
them with ``python3 -m pytest model``. They include the peak-load
numbers (frames of 586, 586 and 410 bytes, IP lengths of 572, 572 and
396, offsets of 0, 69 and 138), a checksum worked by hand, single and
double SEC-DED errors at every bit, and the option overwrite rules.

3. Case files
=============

``python3 model/make_cases.py`` writes every run's files, and
``python3 model/make_cases.py NAME`` one run. The output depends only
on the fixed seeds in the generator, so a new run of the generator
reproduces the committed files. Each file starts with one comment line
that names the generator. The files of one run are listed below.

.. table:: Files of a run

   ============= ===== =================================================================
   File          Bits  Content
   ============= ===== =================================================================
   ops.hex       128   Operations: packets, idle gaps, drains, checks, resets, TAP steps
   beats.hex     512   Ingress beat data, byte 0 in bits 7:0
   packets.hex   128   Per packet: first alternative, count, stored cells, least frames
   alts.hex      64    Per alternative: first copy, copy count, frame count
   copies.hex    64    Per copy: first frame, frame count
   frames.hex    128   Per frame: CRC-32 of its bytes, length, port, index of full bytes
   fbytes.hex    512   Full frame bytes, for the latency and fragment runs
   readback.hex  256   Bytes 0 to 23 of each readback frame, checked and droppable flags
   counters.hex  64    Lowest and highest value of each counter read by a check
   ============= ===== =================================================================

The whole set is about 3.9 MB. A repeat operation sends the next
packet a given number of times with the same beats, so a long burst of
identical packets takes one line of ``ops.hex`` and ``beats.hex``.

4. Testbench
============

The testbench acts as the traffic manager. It counts credits, clears
its count while ing_credit_init is high and sends a beat only against
a credit. Sideband fields outside the start-of-packet beat, and every
ingress field in idle cycles, carry random values. egr_ready follows
one of four patterns (always high, always low, random, or fixed low and
high stretches). The clock period is taken from ``+period_ns``, and tck
runs at 50 MHz with no fixed phase to clk.

Each received frame is reduced to its port, length and CRC-32 and is
matched to the next frame of an expected copy of a packet already
sent. Copies of one packet, and frames of different copies, may arrive
in any order, but the frames of one copy must arrive in offset order.
A packet whose copies depend on timing (a tree or root entry switched
while it waits for its walk) has two alternatives, and the first frame
that only one of them explains decides between them. On a
mismatch the testbench prints the nearest expected frames and, where
the case holds full bytes, the first differing bytes.

A check reads all 21 counters and the three status entries, one read
command per configuration packet, each awaited before the next. The
checks made by the testbench are listed below.

.. table:: Checks

   ================================ ===========================================================
   Check                            Rule
   ================================ ===========================================================
   Frames                           Every frame matches an expected copy, no copy is left over
   Frame integrity                  No beat outside a frame, no start of frame inside one
   Egress hold                      An offered beat stays unchanged until egr_ready takes it
   Readback                         Frames in command order, 64 bytes, port 0, zeros past byte 23
   Counters                         Each counter within its expected range at every check
   readback_frames, readback_drops  Equal to the frames received and the reads left unanswered
   Credit bound                     Credits held never above 128, nor above 512
   Credit bound, in use             Credits held plus packets (cells) still owed frames never
                                    above 128 (512), in every cycle
   Status at quiet points           credits_held at most free_cells and free_descriptors
   Drain                            All copies out and 128 credits held after each phase
   Cut-through                      No copy starts before the last beat of a packet that found
                                    too few free cells, or no spare descriptor, at its first
                                    beat (judged while egr_ready is low)
   Core reset                       egr_valid and ing_credit low, ing_credit_init high, from
                                    the fourth cycle after rst_n falls to the second after it
                                    rises
   Core reset in test_mode          The same from the second cycle after rst_n falls
   Root sweep                       First credit at least 256 cycles after rst_n rises
   ing_credit_init                  High until the first credit, never raised without a reset
                                    or a BIST request, no credit while it is high
   TAP                              Instruction capture 0b0001, IDCODE 0x14D52001, a one-bit
                                    bypass for every code other than IDCODE, BIST_CTRL and
                                    BIST_STATUS, tdo while shifting through the pause and exit
                                    states
   BIST status                      Each field after a request, a refusal, a cancel, a run and
                                    each kind of TAP reset, and the fail bits of a run with a
                                    register-file fault
   Readback lag                     Each frame of a read stream that filled the readback queue
                                    leaves at least three cycles later after its read than in a
                                    stream into an empty queue
   Watchdog                         Cycle limit per run, time-out on every wait
   ================================ ===========================================================

The run ends with ``BENCH PASS``, or with its errors and ``BENCH FAIL``.
After 20 errors the run stops.

The readback lag check follows from section 7 of the interface
specification. Reads arrive one per cycle, and while egr_ready is high
the egress takes one response per cycle. In a stream into an empty
queue at most one response waits. In a stream that filled the queue
while egr_ready was low, a response that completes in the cycle in
which another leaves takes its place, so four stay waiting once
egr_ready is high and the lag from each read to its frame is at least
three cycles longer. A block that dropped that response would keep
only three waiting and show a difference of two. The lag is taken over
16 reads late in each stream and must be the same for all of them.

The register-file model in ``tb/models`` takes a fault from the plusarg
``+regfile_fault=N``, which makes bit 63 of word N read as 0 in both
register files. Neither file stores anything in bit 63, so traffic is
not affected and only the March test can find the fault.

5. Runs
=======

The testbench has twelve runs. Each reads the files of its case,
``tests/cases/NAME`` or ``tests/cases/NAME_SEED``. The runs and the
review findings they cover are listed below.

.. list-table:: Runs
   :header-rows: 1
   :widths: 18 62 20

   * - Plusargs
     - Content
     - Findings
   * - +test=workload
     - 24 back-to-back 1,514-byte IPv4 packets to two 64-leg groups, MTU
       576, 14-byte templates, egr_ready high
     - R11, R13
   * - +test=latency
     - Seven single packets on an idle block to one-leg groups, up to
       9,216 bytes, fragmented and with the 802.1Q tag
     - Latency limit
   * - +test=random +seed=1
     - Random trees, MTUs, templates, classes and lengths, some long and
       short packets, random egr_ready, two configurations
     - General
   * - +test=random +seed=2
     - As above, with egr_ready low 40 of every 160 cycles in the first
       configuration
     - General
   * - +test=random +seed=3
     - As above, with MTUs of 28 to 700 bytes, so that most large
       packets are cut or dropped, and egr_ready high half the time
     - General
   * - +test=resets
     - rst_n alone in mid-packet on both buses, with an ingress beat and
       an egress accept right after, a reset with test_mode high and
       packets waiting for egr_ready, trst_n alone during traffic, then
       every descriptor in turn left with a walk ended and a copy owed
       at a core reset, eight at a time, and taken again after it
     - R4, R10
   * - +test=walk +regfile_fault=77
     - Single and double node errors in the root, a leaf and nodes with
       pending stack entries, looped, short and long trees, a stack
       overflow whose pushing node sends its copy, trees of 64 and 65
       nodes, raw readback, then a BIST run that must report the
       register-file fault in the descriptor and packet state files
       (status 0x2030) and nothing else
     - R3, R7
   * - +test=tree
     - Tree and root entry switched twice in mid-traffic, the old nodes
       reused after the drain, and a root entry set to zero legs while
       twelve packets of its group wait for their walk
     - R2
   * - +test=small
     - 64-byte packets to 8- and 64-leg groups with egr_ready low 600 of
       every 1,200 cycles, then to one-leg groups at full rate
     - R1, R8
   * - +test=length
     - Long, short, oversize and undersize declared lengths and framing
       errors in mid-traffic, the 9,216-byte DF and fragment cases, the
       6,656-byte short packet, 40 short packets in a row, and
       packets that find no room for
       cut-through (504 cells or 127 descriptors held with egr_ready
       low), then 4,156 one-beat packets of a declared 128 bytes to a
       group without legs, which take short_packets to 4,200, past the
       count of 4,096 at which bit 4 of its second byte is first set
     - R5, R15, R16, R19
   * - +test=fragment
     - Options with IHL 6 to 15, MTU limits, DF, IPv6 and other oversize
       drops, offsets and flags, fragments whose checksum update or
       option change needs a second carry fold, readback of every
       table, out-of-range writes, readback queue overflow, and two
       streams of reads one per cycle, 24 into an empty queue with
       egr_ready high and 48 with egr_ready low for their first 24
       cycles, with the readback lag compared
     - R9, R13, R17
   * - +test=bist
     - IDCODE, bypass on every unused code, the pause and exit states,
       BIST refused with traffic present and with a beat in the drain
       window, rst_n during a request, a passing run, a second run
       cancelled while it runs, a third without a core reset between, a
       reset by tms, a run aborted by trst_n, trst_n inside the
       16-cycle drain, and BIST_CTRL 1 with a 20-cycle core reset at
       every offset from 19 cycles before to 40 after the falling tck
       edge in Update-DR, then with tck stopped from Run-Test/Idle until
       10 to 3,000 cycles after the reset
     - R6, R10, R18, R20

The small run fails if the egress sends fewer than 0.45 frames per
cycle while one-leg 64-byte traffic is waiting, against 0.5 for one
header read and one beat per frame. The latency run fails above 14
cycles.

The descriptor rounds of the resets run start with one packet at a
time on each of the 128 descriptors. A packet's count must then start
from zero even when the state file still holds a word from before the
last core reset, whatever the file held at power-up. The trst_n of
the seventh phase of the bist run falls six clk cycles after
ing_credit_init rises, inside the 16-cycle drain, so the run then
expects ing_credit_init to fall again and traffic to pass without a
core reset.

The last two phases of the bist run put a core reset near the Update-DR
of a BIST request. After every point the first credit must come after
the root sweep and within 600 cycles of rst_n rising, ing_credit_init
must then stay low, the BIST_CTRL capture must show the request busy
until the scan that cancels it, BIST_STATUS must read 0x8000 once a
stopped tck runs again, and one packet must pass. Node entries 0, 5 and
10 and template entries 0 and 7, the first that a March writes, are
read back where ing_credit_init had been high for at most 12 cycles
when rst_n fell. A run begun before the reset leaves test patterns in
the tables, as the interface specification, section 8.2, states, and
on the RTL the entries kept their values with up to 15 such cycles and
changed from 16, so the bench keeps three cycles of margin. The tables
are written again after every point. With the TAP and BIST controller
of release 1.3.1 the offsets from 19 cycles before to 8 after the edge
fail with a March run after the reset, and so do all six stopped-tck
points.

6. Figures
==========

The workload and latency runs print the figures below. Every run also
prints ``FIGURE cycles``.

.. table:: Figures

   =========================== ====================================================================
   Figure                      Measurement
   =========================== ====================================================================
   egress_gbps                 Frame bytes x 8 over the window ns, from 200 cycles after the
                               first egress beat to the point where one packet's frames remain
   power_window_start_ns       First egress beat of the workload
   power_window_end_ns         First cycle in which the traffic manager waits for a credit, that
                               is when the ring is full
   first_copy_latency_cycles   Worst cycles from ing_valid and ing_sop to egr_valid and egr_sop
                               of the packet's first frame
   =========================== ====================================================================

7. Sign-off results
===================

The figures below come from signoff 1.6d on the working tree of
2026-12-21, before it was committed. The RTL was being revised on the
same day, so each figure holds for the tree at the time of its run.
The first four rows were run on the frozen RTL with the tests of
section 5 as they stand, and the rest on earlier trees, before the
short-packet burst, the readback lag streams and the register-file
fault were added. The runs are listed below with their output folders
under ``build/signoff``.

.. table:: Sign-off runs of the testbench

   =============================== =============== =====================================================
   Check                           Folder          Result
   =============================== =============== =====================================================
   lock, design, bench             bench_b         Pass, twelve runs, 3.31 s of simulation in all
   coverage                        coverage_b      Lines 99.2 % (1,605 of 1,618), branches 98.5 %
                                                   (651 of 661)
   mutants, seed 1                 mutants_c       29 of 30 caught, 20 of 20 in control logic
   mutants, seed 2                 mutants_d       29 of 30 caught, 18 of 20 in control logic
   lock, design, bench, earlier    bench_v2        Pass, twelve runs, 3.8 s of simulation in all
   coverage, earlier               coverage_v2     Lines 99.2 % (1,599 of 1,612), branches 98.5 %
                                                   (647 of 657)
   mutants, seed 1, earlier        mutants_v4      29 of 30 caught, 20 of 20 in control logic
   mutants, seed 1, earlier RTL    mutants_v3      29 of 30 caught, 18 of 20 in control logic
   mutants, seed 2, earlier RTL    mutants_seed2   26 of 30 caught, 19 of 20 in control logic
   =============================== =============== =====================================================

The second draw is chosen with ``--seed 2``. The bars are 90 % for
lines and branches and 26 of 30 and 14 of 20 for mutants. The bench
check itself takes about 35 s (bench_b), most of it the Verilator
build.

The surviving mutants are listed below with the reason that no port
check catches them. The first four survive on the frozen RTL.

.. table:: Surviving mutants

   ========================================= ===============================================================
   Mutant                                    Reason
   ========================================= ===============================================================
   mre_config, bit 4 of the increment of     The third byte of the count (bits 23:16) first sets its bit 4
   the third byte of short_packets stuck at  at 1,048,576 short packets. At one packet per cycle that is over
   0 (seed 1)                                a million cycles, more than twenty times the longest run
                                             (45,372 cycles). The length run takes the count to 4,200, which
                                             covers the same fault in the second byte.
   mre_ingress, bit 0 of the value that      credits_held then reads one above the credits returned less the
   reset and BIST hold load into held_q      beats received. The status read's own beat moves that count by
                                             one, and the interface specification leaves open whether the
                                             read sees it, so every check accepts two values (127 and 128)
                                             and the mutant stays within them. The credit grant uses its own
                                             copies of the count, which the mutant does not change (seed 2).
   mre_clock_gate, clock inverted at the     The entry's option registers load half a cycle early with the
   option gate of header entry 1 (seed 2)    same values. A zero-delay simulation shows no difference.
   mre_walker, '~bist_run' stuck at 1 in     No walk can be pending while BIST runs, because the March test
   walk_ready (seed 2)                       starts only on an idle core with credits withheld.
   mre_config, a carry bit of the counter    Reached only once a count passes a byte boundary above the
   adder inverted (seed 1, earlier RTL)      lowest, which no run of that tree got to.
   ========================================= ===============================================================

Two survivors of the earlier second draw are now caught by the checks
below.

.. table:: Survivors now caught

   ========================================= ===============================================================
   Mutant                                    Check and result (mutants_d)
   ========================================= ===============================================================
   mre_config, readback_full with            Readback lag of the fragment run: 9 cycles after the queue
   readback_pop stuck at 0                   filled against 7 with an empty queue, a difference of 2 where
                                             at least 3 is required
   mre_regfile, descriptor test_read stuck   BIST status of the walk run with +regfile_fault=77: 0x2020,
   at 0                                      where 0x2030 is expected, because the descriptor file is no
                                             longer read
   ========================================= ===============================================================

The short-packet burst of the length run was seen to fail on a copy of
the RTL with bit 4 of the second byte's increment of short_packets
stuck at 0, which read short_packets as 104 instead of 4,200. Without
``+regfile_fault`` the walk run reads BIST status 0x2000 and fails, so
the fault reaches the March test only through the plusarg.

Two mutants in the skid buffer of mre_ingress (offer_first with
cell_tail_q[0] stuck at 0, and the direct write of an arriving beat
stuck at 0) make a stored beat wait one cycle before it is written.
On the earlier RTL they survived, because the first copy then started
after 14 cycles instead of 13, which the limit allows, and the egress
rate while the ring fills did not change (449 beats and 50 headers in
498 cycles at peak load, with and without them). On the current RTL
they are caught by the frame rate of the small run, 0.439 frames per
cycle against the bar of 0.45. The RTL itself reaches 0.453, so this
margin is thin.

The survivor that the first draw of the day left in mre_release (bit
44 of written_q set by every state write) is caught by the descriptor
rounds of the resets run, and one of the second draw (a BIST_STATUS
shift under the unused code 0b1011) by the bypass checks of the bist
run.

The points that no run reaches are listed below.

.. table:: Points not covered

   ================================== ===========================================================
   Point                              Reason
   ================================== ===========================================================
   mre_aligner, byte rotations 1 to   The rotation in bytes equals T - 14 modulo 8, which is 0 or
   3 and 5 to 7                       4, because fragments start on 8-byte boundaries
   mre_ingress, youngest with both    Both slots are full only in the cycle after skid_full, in
   skid slots left                    which the read waits and both are written
   mre_mbist, cancel in CHECK and     Windows of one and six clk cycles, shorter than a TAP access
   in FINISH
   mre_mbist, default state           Unused state code
   ================================== ===========================================================

8. Limits of the checks
=======================

The following are not checked:

* a BIST run that finds a fault in any macro other than the two
  register files, because only the register-file model takes a fault
  by plusarg, and the testbench may not reach into the design
* the refusal of a BIST request by a packet that arrives in the drain
  window other than as a single beat sent there on purpose
* scan, which has its own simulation, beyond the timing of a core
  reset with test_mode high
* the interleaving rule of up to CURSORS legs, and the order of
  readback frames against data frames
* reads of a table number above 6, and configuration packets dropped
  for their length
* counters of events that straddle a core reset, which clears them
* the egress rate while ingress and egress share the banks, beyond the
  workload figure, because the specification lets a read wait whenever
  the skid buffer is nearly full

A few outcomes are accepted in a range because the specification
leaves them open. config_packets and config_commands read by their own
packet may or may not count it. A beat sent in the first cycle after
rst_n rises may or may not count in framing_drops. A packet waiting for
its walk when its root entry changes may use the old or the new entry,
and root_mismatch is accepted for either.

The readback overflow case of the fragment run accepts two to six drops
of ten reads, wider than the four that the interface specification,
section 7, gives. With egr_ready low and the egress empty, four
responses wait in the queue and two in the egress output and skid
registers, so the last four reads are dropped.

9. Netlist checks
=================

Three simulations of the project's own cover what sign-off does not
check: the scan chains, unknown control outputs after reset, and the
TAP with memory BIST on the netlist. The netlist is written by
``flow/scripts/write_netlist.tcl`` from a placed or final database,
without its taps, fillers and decaps. Its cells are
simulated with models that Yosys builds from the SS Liberty files of
all three Vt flavours (``scripts/cell_models.sh``). The clock gate and
the macros use the models in ``tb/models``. Each script prints PASS and
FAIL lines and exits non-zero on any failure, and also on a missing
file, a crash or a time-out.

The checks and their make targets are listed below. DFT_ODB names the
database and defaults to the final one.

.. table:: Netlist checks

   ================ ====================== ========= ======================= ==================
   Target           Script                 Simulator Bench                   Design
   ================ ====================== ========= ======================= ==================
   scan-flush       scripts/scan_flush.sh  Verilator tb/mre_scan_tb.sv       Netlist of DFT_ODB
   reset-x          scripts/reset_x.sh     Icarus    tb/mre_reset_x_tb.sv    RTL
   reset-x-netlist  scripts/reset_x.sh     Icarus    tb/mre_reset_x_tb.sv    Netlist of DFT_ODB
   bist-tap         scripts/bist_tap.sh    Verilator tb/mre_tap_tb.sv        Netlist of DFT_ODB
   project-cases    tests/cases/\*/run.sh  as above  as above                Broken copies
   ================ ====================== ========= ======================= ==================

``make project-checks`` runs all five and ends with a line counting
passed and failed targets. The project cases break the netlist, the
reset, a macro and the Vt mix. The IR report's three cases (ir_overload,
ir_bump_columns, ir_macro_missing) read the power table of the signoff
run and run as ``make ir-cases``, which ``make signoff`` starts after
that run, beside the IR report. Up to run 27 they were project cases,
and in run 27 the first of them ran before the signoff run beside it
had written the table, so the project checks failed on a missing file.

9.1 Scan flush
--------------

``scripts/scan_chains.py`` first traces every chain in the netlist,
from scan_in[i] through the SI pin and QN output of each scan flop,
and through buffers, inverters and the AND2 with test_mode that the
flow puts at each chain's end, to scan_out[i]. It fails when a
chain branches, loops, ends on another port, or leaves a scan flop
out. SDFHx1 has only QN, so each flop inverts, and the trace gives the
bench each chain's length and whether its output is inverted.

The bench holds test_mode and scan_en high and shifts at 100 MHz on
clk. Every chain gets its own pseudo-random stream for the length of
the longest chain plus 256 cycles. Each scan_out bit is compared with
the bit sent one chain length earlier, inverted for a chain with an
odd count of inversions. A chain whose flop misses scan_en, or takes
another chain's data, or is one flop longer or shorter than traced,
fails within a few bits.

9.2 Control outputs after reset
-------------------------------

Icarus simulates the RTL in four states. Flops without a reset start
unknown, and a macro read gives unknown data in every cycle after one
without a read. The bench asserts rst_n and trst_n together, with
every input idle (test_mode and scan_en low, egr_ready and tms high).
From 16 clk cycles later, while both resets are still asserted, the
outputs below are sampled on both clk edges and must never be X or Z:

* egr_valid, egr_sop, egr_eop and egr_cfg
* ing_credit and ing_credit_init
* tdo and scan_out

trst_n is released after four tck cycles and rst_n after it, and the
block then idles for 3,000 cycles. The run also fails if no credit is
returned in that time or ing_credit_init is still high at its end.
The same bench also runs on the netlist (``reset-x-netlist``). There
each scan_out passes the last flop of its chain through an AND2 with
test_mode, so it stays low in functional mode whether or not that flop
has a reset; before that gate was added, the chains that ended on flops
without reset left scan_out[5] and scan_out[8] unknown (run 06).

9.3 TAP and memory BIST
-----------------------

The bench drives the TAP at 50 MHz and the core at 1.0 GHz, with
test_mode and scan_en low. Flops and macros start from random values.
Its steps and the results that it expects are listed below. Every
step from the third on starts after a core reset. A packet is kept
open by a first beat without its last beat, which the traffic manager
may send against a credit.

.. table:: TAP and BIST steps

   ==== ========================================== ===============================================
   Step Action                                     Expected
   ==== ========================================== ===============================================
   1    rst_n and trst_n, then idle                ing_credit_init falls, IDCODE reads 0x14D52001
   2    BIST_CTRL 1 on the idle core, then poll    Status 0x2000 (done, no fail bit), and
        BIST_STATUS                                ing_credit_init high after the run
   3    One beat opening a packet, BIST_CTRL 1     Status 0x4000 (refused), and ing_credit_init
                                                   low throughout
   4    BIST_CTRL 1, trst_n 600 clk cycles into    IDCODE after trst_n, status 0x0000 4,000 cycles
        the run                                    later, ing_credit_init high until a core reset
   5    BIST_CTRL 1, rst_n alone 600 clk cycles    Credits return, status 0x8000 (busy) and no
        into the run                               second run 5,000 cycles later
   6    BIST_CTRL 0, then BIST_CTRL 1              Status 0x0000, then 0x2000
   7    BIST_CTRL 1 with rst_n low for 20 cycles   For each: credits return, no run after the
        from 19, 9 and 0 cycles before and 8, 12,  reset, BIST_CTRL captures busy until it is
        20 and 40 after the falling tck edge in    cancelled; status 0x8000 once a stopped tck
        Update-DR, then twice with tck stopped and runs again
        restarted 10 and 3,000 cycles after rst_n
        rises
   8    BIST_CTRL 1 30 cycles after rst_n rises    Status 0x2000, a new request runs
   ==== ========================================== ===============================================

Steps 2 to 4 cover review finding R6, steps 5 and 6 finding R10 and
steps 7 and 8 finding R20 on the netlist. The bypass, pause and exit states of the TAP and the
drain window are covered on the RTL by the bist run (section 5).

9.4 Cases
---------

Each check was seen to fail once on a design broken on purpose. The
cases are kept with their runners in ``tests/cases``, and each runner
passes only when its check fails in the expected way.

.. table:: Failure cases

   ================= ==================================================== ========================================
   Case              Change                                               Expected failure
   ================= ==================================================== ========================================
   scan_broken       SE of the first flop of chain 3 tied low in a copy   Flush mismatches on chain 3 alone
                     of the netlist
   reset_x_removed   Reset of the ing_credit_init register removed by a   ing_credit_init unknown during reset
                     patch to a copy of the RTL
   bist_fault        Root table model with bit 3 of word 200 stuck at 1,  Status 0x2040, fail bit 6 (root table)
                     selected by MRE_ROOT_STUCK (``--stuck-root``)
   ================= ==================================================== ========================================

9.5 Results
-----------

The checks were run on the placed database of run 06 and on the
clock-tree database of run 08 (``4_cts.odb`` of variant r06, with its
2,311 clock buffers and 18,095 HB4 delay cells). The final database
does not exist yet. The results are listed below, with the wall time of
the build (Verilator on two threads, or Icarus) and of the simulation.

.. table:: Netlist check results

   ================ ============== ================================================== ========== ======
   Check            Design         Result                                             Build      Run
   ================ ============== ================================================== ========== ======
   scan-flush       Run 06, placed Pass, 16 chains of 1,212 or 1,213 flops (19,395),  3 min 10 s 0.04 s
                                   chains 5, 10 and 15 inverted, 4,109 bits compared
   scan-flush       Run 08, tree   Pass, the same chains and bits                     3 min 40 s 0.04 s
   reset-x          RTL            Pass, 6,165 samples, 128 credits returned          1 s        5 s
   reset-x-netlist  Run 06, placed Fail, scan_out[5] and scan_out[8] unknown in all   1 min      4 min
                                   6,165 samples, every other output known
   bist-tap         Run 06, placed Pass, 19 of 19 checks                              10 min     1.2 s
   bist-tap         Run 08, tree   Pass, 19 of 19 checks                              9 min 20 s 1.5 s
   ================ ============== ================================================== ========== ======

The reset check fails on the netlist. There scan_out is the QN output
of each chain's last flop, where the RTL ties it low. The last flops of
chains 5 and 8 (u_release.read_q[1] and
u_release.history_state_q[0][4]) have no reset and are not loaded while
the block idles, so they stay unknown. Those of chains 2 to 4 are
payload cell registers, which become known between 169 and 184 ns. The
fix belongs to the scan stitching, which can end each chain on a flop
with a reset, as it already keeps chains off a synchronizer's first
stage, or gate scan_out with test_mode.

The three cases failed as expected on the placed netlist of run 06 and
on the RTL. scan_broken gave 129 wrong bits of 4,109, all on chain 3.
reset_x_removed showed ing_credit_init unknown in 683 samples, from
the start of the check until the first credit after the reset.
bist_fault read status 0x2040 after the run of step 2 and again after
that of step 6, and every other step passed.

On run 11's placed netlist, with the chain-end gates, the scan flush
passed on all 16 chains (4,109 bits) and the netlist reset check passed
with no unknown control output in 6,165 samples; TAP and BIST passed 19
of 19 checks. On run 12's final netlist (``6_final.odb``) the scan
flush and both reset checks passed in the same way, and the TAP and
BIST run passed 19 of 19 checks.

9.6 Not checked
---------------

The following are not checked by these scripts:

* capture, and any test pattern beyond the flush. The flush shows that
  every chain shifts, not that the faults behind it can be detected.
* timing of any kind. All three simulations have zero delay, so hold
  on the scan links is left to the sign-off timing of the shift mode.
* unknown values during scan shift and BIST. Verilator has two states,
  so the scan and TAP runs cannot show an X. Only the reset check runs
  in four states.
* the TAP's bypass, pause and exit states, the drain window and a
  cancel by tms on the netlist, which the bist run covers on the RTL.

Building the TAP bench takes about ten minutes, most of it in
Verilator's own optimization of the netlist, against about three for
the flush bench, whose ingress inputs are all tied low.

10. root_mismatch change of release 1.3
=======================================

The root_mismatch change of release 1.3 (Rennes-MRE block
specification, section 8.7) is in the RTL, the model, the testbench
and its cases. The model's walk counts root_mismatch only for a walk
with no walk error and no uncorrectable read, and the cases are made
from that model. Only the walk and resets runs differ from release
1.2's. The other ten runs have no walk that ends early, and their case
files equal release 1.2's.

10.1 New tests
--------------

The model tests grow from 52 to 65. The tests of the leg limit, the
stack overflow and the double-bit error now expect no root_mismatch,
and new tests cover each case below, a shuffled mix of them on four
seeds, and a core reset after an uncorrectable read.

The new cases of the testbench are appended to two runs, whose earlier
phases are unchanged. A counter readback follows each walk, so each
walk's verdict is checked on its own.

.. table:: New testbench cases

   ======= ===== ============================================================ =============
   Run     Phase Walks                                                        root_mismatch
   ======= ===== ============================================================ =============
   walk    3     Eleven walks on an idle block: uncorrectable reads on the    +6
                 last node, on a pushing node and on the root, each followed
                 by a clean walk with a stale count, the leg limit and a
                 stack overflow against stale counts, a corrected read with
                 a stale count, and exactly 64 legs against a count of 63
   walk    4     Eight pairs of those walks, each pair back to back (the      +8
                 second walk starts in the cycle in which the first ends)
   walk    5     65 one-beat packets with random egr_ready, ordered so that   +24
                 every ordered pair of eight walk kinds follows once
   walk    6     An uncorrectable read and the leg limit in one walk, and an  +2
                 uncorrectable read and a stack overflow in another, each
                 followed by a clean walk with a stale count
   resets  5     An uncorrectable read on a walk's last node, a core reset,   +1, +1
                 then a clean walk with a stale count; a core reset in the
                 middle of a walk that has had an uncorrectable read, then a
                 clean walk with a stale count
   ======= ===== ============================================================ =============

With the released rule the walk run's first phase alone expects 15 in
root_mismatch where the new rule expects 2. The twelve runs take 1.4 s
of simulation against 40 s.

10.2 The new cases on the RTL of release 1.2
--------------------------------------------

The walk and resets runs fail on the RTL of release 1.2, and the other
ten pass. This was shown by ``make change-bench-released`` of releases
1.3 and 1.3.1, which ran the patched testbench on that RTL:

.. code-block:: text

   ERROR cycle 3803: root_mismatch is 15, expected 2 to 2       (walk)
   ERROR cycle 26993: root_mismatch is 1, expected 0 to 0       (resets)

10.3 Limits
-----------

The per-walk bit lies inside the walker, so the testbench sees it only
through the counter. That the back-to-back walks of phases 4 and 5
start in the cycle in which the last walk ends, that 26 walks end two
cycles after their uncorrectable read (the earliest that the replay
allows), and that the second reset of the resets run falls while the
walk is active with the bit set, was confirmed once with a probe that
printed the walker's state in a throwaway copy. The testbench does not
check it, so a later RTL change could move these cases off their
edges without a failure. The assertion in the walker checks in every
run that no walk ends in the cycle of an uncorrectable read or the
cycle after it.

A mutant that sets the bit from the ecc_uncorrectable event register
instead of its next state gives the same counts at the ports, because
no walk can end within two cycles of the read.

The bit is on a scan chain like every other core register, so the
scan flush passes through it (section 9.1).
