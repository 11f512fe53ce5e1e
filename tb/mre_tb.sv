// =============================================================================
// mre_tb.sv    Self-checking top-level testbench of the mre block
// =============================================================================

`timescale 1ns/1ps

module mre_tb;

  // ===========================================================================
  // Operation codes and table sizes
  // ===========================================================================

  localparam int OP_END       = 'h00;
  localparam int OP_PACKET    = 'h01;
  localparam int OP_IDLE      = 'h02;
  localparam int OP_DRAIN     = 'h03;
  localparam int OP_READY     = 'h04;
  localparam int OP_CHECK     = 'h05;
  localparam int OP_RESET     = 'h06;
  localparam int OP_TAP_RESET = 'h07;
  localparam int OP_TAP_IR    = 'h08;
  localparam int OP_TAP_DR    = 'h09;
  localparam int OP_WAIT_INIT = 'h0A;
  localparam int OP_HOLD_INIT = 'h0B;
  localparam int OP_MARK      = 'h0C;
  localparam int OP_RATE      = 'h0D;
  localparam int OP_TAP_POLL  = 'h0E;
  localparam int OP_WORKLOAD  = 'h0F;
  localparam int OP_LATENCY   = 'h10;
  localparam int OP_LIMIT     = 'h11;
  localparam int OP_TAP_SYNC  = 'h12;
  localparam int OP_ALLOW     = 'h13;
  localparam int OP_TAP_RAW   = 'h14;
  localparam int OP_REPEAT    = 'h15;
  localparam int OP_LAG       = 'h16;
  localparam int OP_TAP_CROSS = 'h17;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_BURST  = 3;

  localparam int MAX_OPS       = 2048;
  localparam int MAX_BEATS     = 8192;
  localparam int MAX_PACKETS   = 8192;
  localparam int MAX_ALTS      = 2048;
  localparam int MAX_COPIES    = 8192;
  localparam int MAX_FRAMES    = 16384;
  localparam int MAX_FBYTES    = 8192;
  localparam int MAX_READBACKS = 512;
  localparam int MAX_COUNTERS  = 1024;
  localparam int FRAME_BUFFER  = 16384;

  localparam int DESCRIPTORS   = 128;
  localparam int CELLS         = 512;
  localparam int SWEEP_CYCLES  = 256;
  localparam int CHECK_TAG     = 32'h5EC00000;
  localparam int TABLE_COUNTER = 5;
  localparam int TABLE_STATUS  = 6;

  localparam real TCK_HALF_NS  = 10.0;
  localparam int  ACROSS_BIAS  = 64;
  localparam int  CREDIT_WAIT  = 600;
  localparam int  RUN_WATCH    = 64;
  localparam int  INTACT_LEAD  = 12;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic         clk;
  logic         rst_n;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         trst_n;
  logic         ing_valid;
  logic         ing_sop;
  logic         ing_eop;
  logic [5:0]   ing_empty;
  logic [13:0]  ing_len;
  logic [7:0]   ing_group;
  logic         ing_cfg;
  logic [511:0] ing_data;
  logic         egr_ready;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire          ing_credit;
  wire          ing_credit_init;
  wire          egr_valid;
  wire          egr_sop;
  wire          egr_eop;
  wire  [5:0]   egr_empty;
  wire  [7:0]   egr_port;
  wire          egr_cfg;
  wire  [511:0] egr_data;
  wire          tdo;
  wire  [15:0]  scan_out;

  mre dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ing_valid       (ing_valid),
    .ing_sop         (ing_sop),
    .ing_eop         (ing_eop),
    .ing_empty       (ing_empty),
    .ing_len         (ing_len),
    .ing_group       (ing_group),
    .ing_cfg         (ing_cfg),
    .ing_data        (ing_data),
    .ing_credit      (ing_credit),
    .ing_credit_init (ing_credit_init),
    .egr_valid       (egr_valid),
    .egr_ready       (egr_ready),
    .egr_sop         (egr_sop),
    .egr_eop         (egr_eop),
    .egr_empty       (egr_empty),
    .egr_port        (egr_port),
    .egr_cfg         (egr_cfg),
    .egr_data        (egr_data),
    .tck             (tck),
    .tms             (tms),
    .tdi             (tdi),
    .trst_n          (trst_n),
    .tdo             (tdo),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ===========================================================================
  // Case tables
  // ===========================================================================

  logic [127:0] ops       [MAX_OPS];
  logic [511:0] beats     [MAX_BEATS];
  logic [127:0] packets   [MAX_PACKETS];
  logic [63:0]  alts      [MAX_ALTS];
  logic [63:0]  copies    [MAX_COPIES];
  logic [127:0] frames    [MAX_FRAMES];
  logic [511:0] fbytes    [MAX_FBYTES];
  logic [255:0] readbacks [MAX_READBACKS];
  logic [63:0]  counters  [MAX_COUNTERS];

  string counter_names [24] = '{
    "data_packets", "config_packets", "config_commands", "length_drops",
    "zero_leg_drops", "long_packets", "short_packets", "framing_drops",
    "legs_issued", "copies_completed", "fragments", "df_drops",
    "nonip_drops", "mtu_drops", "ecc_corrected", "ecc_uncorrectable",
    "walk_errors", "walks_ended", "readback_frames", "readback_drops",
    "root_mismatch", "free_cells", "free_descriptors", "credits_held"
  };

  // ===========================================================================
  // Bench state
  // ===========================================================================

  string       test_name;
  string       case_dir;
  int          seed;
  real         period_ns;
  longint      cycle;
  longint      cycle_limit;
  int          errors;
  bit          finished;

  // traffic manager queue
  typedef struct {
    bit           idle;
    int           count;
    bit           stray;
    bit           sop;
    bit           eop;
    bit           cfg;
    logic [13:0]  length;
    logic [7:0]   group;
    logic [511:0] data;
    int           packet;
    int           reads;
  } tm_entry_t;

  tm_entry_t   tm_queue [$];
  int          credits;
  bit          credit_stall;
  int          stall_cycles;

  // expectations
  bit          packet_active   [MAX_PACKETS];
  bit          packet_complete [MAX_PACKETS];
  int          packet_received [MAX_PACKETS];
  int          packet_beats    [MAX_PACKETS];
  int          packet_length   [MAX_PACKETS];
  longint      packet_last     [MAX_PACKETS];
  bit          packet_no_cut   [MAX_PACKETS];
  int          sop_on_bus;
  longint      frame_start;
  int          active_list     [$];
  int          holding_list    [$];
  bit          alt_live        [MAX_ALTS];
  int          alt_left        [MAX_ALTS];
  int          alt_packet      [MAX_ALTS];
  int          copy_next       [MAX_COPIES];
  int          copy_alt        [MAX_COPIES];
  int          candidates      [longint][$];
  int          desc_bound;
  int          cell_bound;

  // readback
  int          rb_sent;
  int          rb_next;
  int          rb_reads;
  int          rb_received;
  bit          check_waiting;
  bit          check_seen;
  logic [31:0] check_tag;
  logic [127:0] check_value;

  // readback lag
  longint      read_sent [logic [31:0]];
  bit          lag_open;
  logic [31:0] lag_first;
  int          lag_count;
  int          lag_seen;
  longint      lag_least;
  longint      lag_most;
  longint      lag_reference;

  // egress capture
  bit          frame_open;
  logic [7:0]  frame_port;
  bit          frame_cfg;
  int          frame_length;
  logic [31:0] frame_crc;
  logic [7:0]  frame_bytes [FRAME_BUFFER];
  logic [31:0] crc_table [256];
  bit          hold_pending;
  logic [529:0] hold_value;
  int          data_frames;

  // ready pattern
  int          ready_mode;
  int          ready_b;
  int          ready_c;
  int          ready_phase;

  // resets
  longint      reset_fall;
  longint      reset_rise;
  bit          reset_seen_low;
  bit          reset_bypass;
  bit          flushed;
  bit          awaiting_first_credit;
  bit          init_allowed;
  bit          init_last;
  bit          monitor_on;
  int          init_run;
  int          init_lead;
  bit          tables_intact;

  // measurements
  bit          workload_armed;
  int          workload_total;
  longint      workload_first_beat;
  longint      power_end;
  realtime     power_start_time;
  realtime     power_end_time;
  longint      window_start;
  longint      window_end;
  longint      window_bytes;
  bit          window_open;
  bit          latency_armed;
  bit          latency_waiting;
  longint      latency_start;
  int          latency_worst;
  int          latency_count;
  bit          rate_open;
  longint      rate_start;
  int          rate_frames;

  // test port
  typedef struct {
    int          kind;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
  } tap_entry_t;

  tap_entry_t  tap_queue [$];
  bit          tap_busy;
  bit          tap_in_reset;
  logic [3:0]  tap_ir_value;
  bit          tck_running;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  task automatic fail(input string message);
    if (finished)
      return;
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in %s", errors, case_dir);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // TAP clock at 50 MHz, phase chosen so that no edge meets a core edge.
  // A stopped clock stays low and restarts on the same phase.
  initial begin
    tck = 1'b0;
    tck_running = 1;
    #7.3;
    forever #(TCK_HALF_NS) tck = tck_running ? ~tck : 1'b0;
  end

  // ===========================================================================
  // Frame check sequence
  // ===========================================================================

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    return crc_table[crc[7:0] ^ value] ^ (crc >> 8);
  endfunction

  task automatic build_crc_table();
    logic [31:0] value;
    for (int i = 0; i < 256; i++) begin
      value = 32'(i);
      for (int k = 0; k < 8; k++)
        value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
      crc_table[i] = value;
    end
  endtask

  // ===========================================================================
  // Expectation bookkeeping
  // ===========================================================================

  function automatic int packet_first_alt(input int packet);
    return int'(packets[packet][31:0]);
  endfunction

  function automatic int packet_alts(input int packet);
    return int'(packets[packet][39:32]);
  endfunction

  function automatic int packet_cells(input int packet);
    return int'(packets[packet][55:40]);
  endfunction

  function automatic int packet_least(input int packet);
    return int'(packets[packet][95:64]);
  endfunction

  function automatic int alt_first_copy(input int alt);
    return int'(alts[alt][31:0]);
  endfunction

  function automatic int alt_copies(input int alt);
    return int'(alts[alt][47:32]);
  endfunction

  function automatic int copy_first_frame(input int copy);
    return int'(copies[copy][31:0]);
  endfunction

  function automatic int frame_port_of(input int frame);
    return int'(frames[frame][55:48]);
  endfunction

  function automatic int frame_length_of(input int frame);
    return int'(frames[frame][47:32]);
  endfunction

  function automatic logic [529:0] egress_view();
    logic [511:0] data;
    data = egr_data;
    if (egr_eop)
      for (int i = 64 - int'(egr_empty); i < 64; i++)
        data[8 * i +: 8] = 8'd0;
    return {egr_sop, egr_eop, egr_eop ? egr_empty : 6'd0, egr_sop ? egr_port : 8'd0,
            egr_sop ? egr_cfg : 1'b0, data, egr_valid};
  endfunction

  function automatic int packet_cells_sent(input int packet);
    return packet_beats[packet] < packet_cells(packet) ? packet_beats[packet] : packet_cells(packet);
  endfunction

  function automatic longint frame_key(input int port, input int length, input logic [31:0] crc);
    return (longint'(port) << 48) | (longint'(length) << 32) | longint'(crc);
  endfunction

  function automatic longint copy_key(input int copy);
    int frame;
    frame = copy_first_frame(copy) + copy_next[copy];
    return frame_key(frame_port_of(frame), frame_length_of(frame), frames[frame][31:0]);
  endfunction

  function automatic int copy_frames(input int copy);
    return int'(copies[copy][47:32]);
  endfunction

  task automatic index_add(input int copy);
    if (copy_next[copy] < copy_frames(copy))
      candidates[copy_key(copy)].push_back(copy);
  endtask

  task automatic index_remove(input int copy);
    longint key;
    if (copy_next[copy] >= copy_frames(copy))
      return;
    key = copy_key(copy);
    if (!candidates.exists(key))
      return;
    for (int i = 0; i < candidates[key].size(); i++) begin
      if (candidates[key][i] == copy) begin
        candidates[key].delete(i);
        break;
      end
    end
    if (candidates[key].size() == 0)
      candidates.delete(key);
  endtask

  task automatic packet_check_complete(input int packet);
    int first;
    first = packet_first_alt(packet);
    if (packet_alts(packet) == 0)
      packet_complete[packet] = 1;
    for (int a = first; a < first + packet_alts(packet); a++)
      if (alt_live[a] && alt_left[a] == 0)
        packet_complete[packet] = 1;
  endtask

  task automatic activate_packet(input int packet, input int length);
    int first_alt;
    int first_copy;
    if (packet < 0 || packet >= MAX_PACKETS)
      return;
    packet_active[packet] = 1;
    packet_length[packet] = length;
    packet_last[packet] = 0;
    packet_no_cut[packet] = 0;
    packet_complete[packet] = 0;
    packet_received[packet] = 0;
    packet_beats[packet] = 0;
    first_alt = packet_first_alt(packet);
    for (int a = first_alt; a < first_alt + packet_alts(packet); a++) begin
      alt_live[a] = 1;
      alt_left[a] = int'(alts[a][63:48]);
      alt_packet[a] = packet;
      first_copy = alt_first_copy(a);
      for (int c = first_copy; c < first_copy + alt_copies(a); c++) begin
        copy_alt[c] = a;
        copy_next[c] = 0;
        index_add(c);
      end
    end
    packet_check_complete(packet);
    active_list.push_back(packet);
    if (packets[packet][56] && packet_least(packet) > 0)
      holding_list.push_back(packet);
  endtask

  task automatic kill_alt(input int alt);
    int first_copy;
    alt_live[alt] = 0;
    first_copy = alt_first_copy(alt);
    for (int c = first_copy; c < first_copy + alt_copies(alt); c++)
      index_remove(c);
  endtask

  task automatic advance_copy(input int copy);
    index_remove(copy);
    copy_next[copy]++;
    alt_left[copy_alt[copy]]--;
    index_add(copy);
  endtask

  task automatic flush_expectations();
    foreach (active_list[i]) begin
      int packet;
      int first_alt;
      packet = active_list[i];
      first_alt = packet_first_alt(packet);
      for (int a = first_alt; a < first_alt + packet_alts(packet); a++)
        if (alt_live[a])
          kill_alt(a);
      packet_active[packet] = 0;
      packet_complete[packet] = 1;
    end
    active_list.delete();
    holding_list.delete();
    candidates.delete();
    frame_open = 0;
    hold_pending = 0;
    rb_next = rb_sent;
    rb_reads = 0;
    rb_received = 0;
    check_waiting = 0;
  endtask

  // ===========================================================================
  // Frame matching
  // ===========================================================================

  task automatic diagnose_frame();
    int shown;
    shown = 0;
    if (finished)
      return;
    foreach (active_list[i]) begin
      int packet;
      int first_alt;
      packet = active_list[i];
      first_alt = packet_first_alt(packet);
      for (int a = first_alt; a < first_alt + packet_alts(packet); a++) begin
        if (!alt_live[a])
          continue;
        for (int c = alt_first_copy(a); c < alt_first_copy(a) + alt_copies(a); c++) begin
          int frame;
          if (copy_next[c] >= copy_frames(c))
            continue;
          frame = copy_first_frame(c) + copy_next[c];
          if (frame_port_of(frame) != int'(frame_port) || shown >= 3)
            continue;
          shown++;
          $display("  candidate packet %0d copy %0d frame %0d: port %0d length %0d crc %08x",
                   packet, c, copy_next[c], frame_port_of(frame), frame_length_of(frame),
                   frames[frame][31:0]);
          if (frames[frame][56])
            compare_bytes(int'(frames[frame][95:64]), frame_length_of(frame));
        end
      end
    end
  endtask

  task automatic compare_bytes(input int index, input int length);
    int shown;
    logic [7:0] expected;
    shown = 0;
    for (int i = 0; i < length && i < frame_length && i < FRAME_BUFFER; i++) begin
      expected = fbytes[index + i / 64][8 * (i % 64) +: 8];
      if (expected != frame_bytes[i] && shown < 8) begin
        shown++;
        $display("    byte %0d: expected %02x, seen %02x", i, expected, frame_bytes[i]);
      end
    end
  endtask

  task automatic match_frame();
    longint key;
    int copy;
    int alt;
    int packet;
    int first_alt;
    key = frame_key(int'(frame_port), frame_length, frame_crc);
    if (!candidates.exists(key)) begin
      fail($sformatf("unexpected frame: port %0d length %0d crc %08x", frame_port, frame_length, frame_crc));
      diagnose_frame();
      return;
    end
    copy = candidates[key][0];
    alt = copy_alt[copy];
    packet = alt_packet[alt];
    first_alt = packet_first_alt(packet);
    for (int a = first_alt; a < first_alt + packet_alts(packet); a++) begin
      bit taken;
      if (!alt_live[a])
        continue;
      taken = 0;
      for (int c = alt_first_copy(a); c < alt_first_copy(a) + alt_copies(a); c++) begin
        if (copy_next[c] < copy_frames(c) && copy_key(c) == key) begin
          if (copy_next[c] == 0 && packet_no_cut[packet]
              && (packet_last[packet] == 0 || frame_start < packet_last[packet]))
            fail($sformatf("copy of packet %0d started before its last beat without room for cut-through",
                           packet));
          advance_copy(c);
          taken = 1;
          break;
        end
      end
      if (!taken)
        kill_alt(a);
    end
    packet_received[packet]++;
    packet_check_complete(packet);
    data_frames++;
  endtask

  // ===========================================================================
  // Readback frames
  // ===========================================================================

  task automatic check_readback();
    logic [191:0] seen;
    bit matched;
    if (frame_length != 64 || frame_port != 0) begin
      fail($sformatf("readback frame of %0d bytes on port %0d", frame_length, frame_port));
      return;
    end
    for (int i = 24; i < 64; i++)
      if (frame_bytes[i] != 0) begin
        fail($sformatf("readback byte %0d is %02x, expected zero", i, frame_bytes[i]));
        break;
      end
    for (int i = 0; i < 24; i++)
      seen[8 * i +: 8] = frame_bytes[i];
    rb_received++;
    if (lag_open && seen[63:32] - lag_first < 32'(lag_count) && read_sent.exists(seen[63:32])) begin
      longint lag;
      lag = cycle - read_sent[seen[63:32]];
      lag_seen++;
      if (lag < lag_least)
        lag_least = lag;
      if (lag > lag_most)
        lag_most = lag;
    end
    if (check_waiting) begin
      if (seen[63:32] != check_tag)
        fail($sformatf("readback tag %08x during the counter check, expected %08x", seen[63:32], check_tag));
      check_value = seen[191:64];
      check_seen = 1;
      return;
    end
    matched = 0;
    while (rb_next < rb_sent) begin
      logic [255:0] expected;
      expected = readbacks[rb_next];
      if (seen[63:0] == expected[63:0]
          && (!expected[192] || (expected[194] && !tables_intact) || seen[191:64] == expected[191:64])) begin
        matched = 1;
        rb_next++;
        break;
      end
      if (!expected[193]) begin
        fail($sformatf("readback %0d: expected %048x, seen %048x", rb_next, expected[191:0], seen));
        rb_next++;
        return;
      end
      rb_next++;
    end
    if (!matched)
      fail($sformatf("readback frame with no read outstanding: %048x", seen));
  endtask

  // ===========================================================================
  // Clocked monitor, traffic manager and ready driver
  // ===========================================================================

  always @(posedge clk) begin
    bit         reset_now;
    int         bytes;

    cycle++;
    if (cycle > cycle_limit && cycle_limit > 0) begin
      fail($sformatf("watchdog: %0d cycles", cycle_limit));
      finish_run();
    end
    if (errors >= 20)
      finish_run();

    // ---- resets --------------------------------------------------------
    if (!rst_n && !reset_seen_low) begin
      reset_seen_low = 1;
      reset_fall = cycle;
      init_lead = init_run;
      flushed = 0;
    end
    if (rst_n && reset_seen_low) begin
      reset_seen_low = 0;
      reset_rise = cycle;
      awaiting_first_credit = 1;
    end
    reset_now = reset_seen_low ? (cycle >= reset_fall + (reset_bypass ? 2 : 4)) : (cycle <= reset_rise + 2);
    if (reset_seen_low && cycle >= reset_fall + 4 && !flushed) begin
      flushed = 1;
      monitor_on = 1;
      flush_expectations();
    end
    if (reset_now && monitor_on) begin
      if (egr_valid)
        fail("egr_valid high while the core is in reset");
      if (ing_credit)
        fail("ing_credit high while the core is in reset");
      if (!ing_credit_init)
        fail("ing_credit_init low while the core is in reset");
    end
    if (monitor_on && ing_credit && ing_credit_init && !reset_now)
      fail("credit pulse while ing_credit_init is high, the traffic manager discards it");
    if (awaiting_first_credit && !reset_seen_low && ing_credit) begin
      awaiting_first_credit = 0;
      if (cycle < reset_rise + longint'(SWEEP_CYCLES))
        fail($sformatf("first credit %0d cycles after the reset, before the root sweep", cycle - reset_rise));
    end
    if (awaiting_first_credit && !reset_seen_low && !reset_now && !ing_credit_init)
      fail("ing_credit_init low before the first credit after a reset");
    if (monitor_on && ing_credit_init && !init_last && !reset_seen_low && !reset_now && !init_allowed)
      fail("ing_credit_init raised without a reset or a BIST request");
    init_last = ing_credit_init;
    init_run = ing_credit_init && !reset_seen_low && !reset_now ? init_run + 1 : 0;

    // ---- egress hold rule ----------------------------------------------
    if (hold_pending && !reset_seen_low && !reset_now) begin
      if (!egr_valid)
        fail("egr_valid fell before the beat was accepted");
      else if (egress_view() != hold_value)
        fail("egress beat changed before it was accepted");
    end
    hold_pending = monitor_on && egr_valid && !egr_ready && !reset_now;
    hold_value = egress_view();

    // ---- egress capture ------------------------------------------------
    if (monitor_on && latency_waiting && egr_valid && egr_sop && !egr_cfg) begin
      int latency;
      latency_waiting = 0;
      latency = int'(cycle - latency_start);
      latency_count++;
      $display("latency of packet %0d: %0d cycles", latency_count, latency);
      if (latency > latency_worst)
        latency_worst = latency;
    end
    if (monitor_on && egr_valid && egr_ready && !reset_now) begin
      if (egr_sop) begin
        if (frame_open)
          fail("frame without its last beat");
        frame_open = 1;
        frame_port = egr_port;
        frame_cfg = egr_cfg;
        frame_length = 0;
        frame_crc = 32'hFFFFFFFF;
        frame_start = cycle;
      end else if (!frame_open) begin
        fail("egress beat outside a frame");
      end
      if (frame_open) begin
        bytes = egr_eop ? 64 - int'(egr_empty) : 64;
        for (int i = 0; i < bytes; i++) begin
          if (frame_length + i < FRAME_BUFFER)
            frame_bytes[frame_length + i] = egr_data[8 * i +: 8];
          frame_crc = crc_byte(frame_crc, egr_data[8 * i +: 8]);
        end
        frame_length += bytes;
        if (!frame_cfg && window_open)
          window_bytes += longint'(bytes);
        if (workload_armed && workload_first_beat == 0) begin
          workload_first_beat = cycle;
          power_start_time = $realtime;
        end
        if (egr_eop) begin
          frame_open = 0;
          frame_crc = ~frame_crc;
          if (frame_cfg)
            check_readback();
          else begin
            match_frame();
            if (rate_open)
              rate_frames++;
          end
        end
      end
    end

    // ---- workload window -----------------------------------------------
    if (workload_armed && workload_first_beat != 0 && !window_open && window_start == 0
        && cycle >= workload_first_beat + 200) begin
      window_open = 1;
      window_start = cycle;
    end
    if (window_open && data_frames >= workload_total - 192) begin
      window_open = 0;
      window_end = cycle;
    end

    // ---- credit bound --------------------------------------------------
    desc_bound = 0;
    cell_bound = 0;
    for (int i = holding_list.size() - 1; i >= 0; i--) begin
      int packet;
      int stored;
      packet = holding_list[i];
      if (!packet_active[packet] || packet_received[packet] >= packet_least(packet)) begin
        holding_list.delete(i);
        continue;
      end
      stored = packet_cells(packet);
      desc_bound++;
      cell_bound += packet_beats[packet] < stored ? packet_beats[packet] : stored;
    end

    // A packet whose first beat finds no room for all its cells, or no
    // descriptor beyond its own, must be complete before its first copy.
    // Only judged while egr_ready is held low, so that no release can
    // change the room between this edge and the block's decision.
    if (sop_on_bus >= 0) begin
      int need;
      need = (packet_length[sop_on_bus] + 63) / 64;
      if (ready_mode == READY_LOW && packets[sop_on_bus][56]
          && (desc_bound - 1 >= DESCRIPTORS - 1 || cell_bound - packet_cells_sent(sop_on_bus) + need > CELLS))
        packet_no_cut[sop_on_bus] = 1;
      sop_on_bus = -1;
    end

    // ---- traffic manager -----------------------------------------------
    if (!rst_n || ing_credit_init || !monitor_on)
      credits = 0;
    else if (ing_credit)
      credits++;
    if (credits > DESCRIPTORS || credits > CELLS)
      fail($sformatf("traffic manager holds %0d credits", credits));
    if (credits + desc_bound > DESCRIPTORS)
      fail($sformatf("%0d credits held with %0d packets still to send", credits, desc_bound));
    if (credits + cell_bound > CELLS)
      fail($sformatf("%0d credits held with %0d cells still to send", credits, cell_bound));

    ing_valid <= 1'b0;
    ing_sop <= 1'($urandom);
    ing_eop <= 1'($urandom);
    ing_cfg <= 1'($urandom);
    ing_len <= 14'($urandom);
    ing_group <= 8'($urandom);
    ing_empty <= 6'($urandom);
    ing_data[63:0] <= {$urandom, $urandom};
    if (!credit_stall)
      stall_cycles = 0;
    credit_stall = 0;
    if (tm_queue.size() > 0 && rst_n && monitor_on) begin
      if (tm_queue[0].idle) begin
        tm_queue[0].count--;
        if (tm_queue[0].count <= 0)
          void'(tm_queue.pop_front());
      end else if (tm_queue[0].stray || (credits > 0 && !ing_credit_init)) begin
        tm_entry_t entry;
        entry = tm_queue.pop_front();
        ing_valid <= 1'b1;
        ing_sop <= entry.sop;
        ing_eop <= entry.eop;
        ing_data <= entry.data;
        if (entry.sop) begin
          ing_len <= entry.length;
          ing_group <= entry.group;
          ing_cfg <= entry.cfg;
        end
        if (!entry.stray)
          credits--;
        if (entry.sop && entry.packet >= 0) begin
          activate_packet(entry.packet, int'(entry.length));
          sop_on_bus = entry.packet;
          if (latency_armed) begin
            latency_armed = 0;
            latency_waiting = 1;
            latency_start = cycle + 1;
          end
        end
        if (entry.packet >= 0 && entry.packet < MAX_PACKETS) begin
          packet_beats[entry.packet]++;
          if (packet_last[entry.packet] == 0
              && (entry.eop || packet_beats[entry.packet] * 64 >= packet_length[entry.packet]))
            packet_last[entry.packet] = cycle + 1;
        end
        if (entry.cfg && entry.data[7:0] == 8'h02)
          read_sent[entry.data[63:32]] = cycle;
        rb_sent += entry.reads;
        rb_reads += entry.reads;
      end else begin
        credit_stall = 1;
        stall_cycles++;
        if (workload_armed && workload_first_beat != 0 && power_end == 0) begin
          power_end = cycle;
          power_end_time = $realtime;
        end
      end
    end

    // ---- egress ready pattern ------------------------------------------
    case (ready_mode)
      READY_HIGH: egr_ready <= 1'b1;
      READY_LOW: egr_ready <= 1'b0;
      READY_RANDOM: egr_ready <= $urandom_range(0, 255) < ready_b;
      READY_BURST: begin
        ready_phase++;
        if (ready_phase >= ready_b + ready_c)
          ready_phase = 0;
        egr_ready <= ready_phase >= ready_b;
      end
      default: egr_ready <= 1'b1;
    endcase
  end

  // ===========================================================================
  // Test access port
  // ===========================================================================

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_leave_reset();
    bit unused;
    if (tap_in_reset) begin
      tap_step(0, 0, unused);
      tap_in_reset = 0;
    end
  endtask

  task automatic tap_shift_ir(input logic [3:0] value);
    bit out;
    logic [3:0] captured;
    tap_leave_reset();
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, value[i], out);
      captured[i] = out;
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_ir_value = value;
    if (captured != 4'b0001)
      fail($sformatf("TAP instruction register captured %04b, expected 0001", captured));
  endtask

  task automatic tap_shift_dr(input int bits, input logic [31:0] value, output logic [31:0] result);
    bit out;
    result = 0;
    tap_leave_reset();
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, value[i], out);
      result[i] = out;
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
  endtask

  task automatic pulse_core_reset(input int low);
    rst_n = 1'b0;
    repeat (low) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // BIST_CTRL set to 1 from Run-Test/Idle with a reset near its Update-DR,
  // whose falling tck edge is t0. a[7:0] is the offset plus ACROSS_BIAS.
  // rst_n falls on the first clk falling edge at or after t0 plus offset
  // cycles and stays low for a[15:8] cycles. With b set, tck stops low from
  // its first falling edge in Run-Test/Idle until b cycles after rst_n rises.
  // With a[16] set, trst_n falls instead, offset cycles after ing_credit_init
  // rises for the request.
  task automatic tap_request_across(input tap_entry_t entry);
    int          offset;
    int          low;
    int          stop;
    bit          tap_reset;
    bit          out;
    bit          failed;
    bit          returned;
    realtime     t0;
    longint      start;
    logic [31:0] result;
    string       verdict;
    int          lead;

    offset = int'(entry.a[7:0]) - ACROSS_BIAS;
    low = int'(entry.a[15:8]);
    tap_reset = entry.a[16];
    stop = int'(entry.b);
    failed = 0;
    returned = 0;
    init_allowed = 1;
    tap_leave_reset();

    @(negedge tck);
    t0 = $realtime + 12 * TCK_HALF_NS;
    fork
      begin
        tap_step(1, 0, out);
        tap_step(0, 0, out);
        tap_step(0, 0, out);
        tap_step(1, 1, out);
        if (out)
          fail($sformatf("BIST_CTRL captured busy before the request at offset %0d", offset));
        tap_step(1, 0, out);
        tap_step(0, 0, out);
        if (stop > 0) begin
          @(negedge tck);
          tck_running = 0;
        end
      end
      begin
        if (tap_reset) begin
          start = cycle;
          while (!ing_credit_init && cycle - start < 3000)
            @(negedge clk);
          if (!ing_credit_init) begin
            fail("ing_credit_init did not rise for the request");
          end else begin
            repeat (offset) @(negedge clk);
            trst_n = 1'b0;
          end
        end else begin
          while ($realtime < t0 + offset * period_ns)
            @(negedge clk);
          pulse_core_reset(low);
        end
      end
    join
    lead = init_lead;

    // trst_n rises with tms high, as in OP_TAP_RESET
    if (tap_reset) begin
      if (!trst_n) begin
        @(negedge tck);
        tms = 1'b1;
        @(negedge tck);
        trst_n = 1'b1;
        #1;
        tms = 1'b0;
        tap_ir_value = 4'b0001;
      end
      return;
    end

    // Credits return, and with tck stopped the status reads busy once it runs
    fork
      begin
        if (stop > 0) begin
          repeat (stop) @(negedge clk);
          tck_running = 1;
          tap_shift_ir(4'b0011);
          tap_shift_dr(16, 0, result);
          if (result[15:0] != 16'h8000)
            fail($sformatf("BIST status %04x after tck restarted, offset %0d, expected 8000", result[15:0],
                           offset));
          tap_shift_ir(4'b0010);
        end
      end
      begin
        start = cycle;
        while (ing_credit_init && cycle - start < longint'(CREDIT_WAIT))
          @(negedge clk);
        returned = !ing_credit_init;
      end
    join
    if (!returned) begin
      failed = 1;
      fail($sformatf("no credit %0d cycles after rst_n rose, a BIST run started after the core reset at offset %0d",
                     CREDIT_WAIT, offset));
    end

    // No run may start once credits are back
    for (int i = 0; i < RUN_WATCH && !failed; i++) begin
      if (ing_credit_init) begin
        failed = 1;
        fail($sformatf("ing_credit_init high again, a BIST run after the core reset at offset %0d, tck stopped %0d",
                       offset, stop));
      end
      @(negedge clk);
    end

    // Busy until the cancel
    tap_shift_dr(1, 0, result);
    if (!failed && !result[0])
      fail($sformatf("BIST_CTRL captured idle before the cancel, offset %0d", offset));

    // A run after the reset overwrites every entry and holds ing_credit_init
    // until a core reset. The point has failed already, so its entries are
    // not compared and one more reset lets the sweep go on.
    if (failed) begin
      @(negedge clk);
      pulse_core_reset(low);
      start = cycle;
      while (ing_credit_init && cycle - start < longint'(CREDIT_WAIT))
        @(negedge clk);
      if (ing_credit_init) begin
        fail("no credit after the core reset that ends a BIST run");
        finish_run();
      end
    end

    // The March writes its first word about 17 cycles after ing_credit_init
    // rises (its 16-cycle drain and a bus register), and rst_n acts two to
    // three cycles after it falls, so the entries keep their values while
    // ing_credit_init has been high for up to 15 cycles as rst_n falls. They
    // are compared up to INTACT_LEAD cycles, three short of that, and are
    // written again after every point.
    tables_intact = !failed && lead <= INTACT_LEAD;
    init_allowed = 0;
    verdict = tables_intact ? "compared" : "written again";
    $display("request across a core reset at offset %0d, tck stopped %0d cycles: %s",
             offset, stop, $sformatf("ing_credit_init high %0d cycles, entries %s", lead, verdict));
  endtask

  task automatic tap_run(input tap_entry_t entry);
    logic [31:0] result;
    int polls;
    case (entry.kind)
      OP_TAP_IR: tap_shift_ir(entry.a[3:0]);
      OP_TAP_DR: begin
        tap_shift_dr(int'(entry.a[15:0]), entry.b, result);
        if (((result ^ entry.c) & entry.d) != 0)
          fail($sformatf("TAP data register (instruction %04b) read %08x, expected %08x under mask %08x",
                         tap_ir_value, result, entry.c, entry.d));
      end
      // TMS stays high while trst_n rises, and the access that follows
      // starts on the first rising edge of tck after it.
      OP_TAP_RESET: begin
        @(negedge tck);
        #3;
        trst_n = 1'b0;
        for (int i = 0; i < int'(entry.a); i++) begin
          @(negedge tck);
          tms = 1'b1;
        end
        trst_n = 1'b1;
        #1;
        tms = 1'b0;
        tap_in_reset = 0;
        tap_ir_value = 4'b0001;
      end
      // Steps from the current state, a[7:0] of them, with tms and tdi from
      // b and c. tdo is checked against d at steps a[15:8] onwards, a[23:16]
      // of them.
      OP_TAP_RAW: begin
        bit out;
        int first;
        int last;
        tap_leave_reset();
        first = int'(entry.a[15:8]);
        last = first + int'(entry.a[23:16]);
        for (int i = 0; i < int'(entry.a[7:0]); i++) begin
          tap_step(entry.b[i], entry.c[i], out);
          if (i >= first && i < last && out != entry.d[i])
            fail($sformatf("TAP step %0d of a raw sequence: tdo %0d, expected %0d", i, out, entry.d[i]));
        end
      end
      OP_TAP_CROSS: tap_request_across(entry);
      OP_TAP_POLL: begin
        tap_shift_ir(4'b0011);
        polls = 0;
        do begin
          tap_shift_dr(16, 0, result);
          polls++;
        end while (result[15] && polls * 24 < int'(entry.a));
        if (result[15]) begin
          fail("BIST status stays busy");
          finish_run();
        end
        if (((result ^ entry.c) & entry.d) != 0)
          fail($sformatf("BIST status %04x, expected %04x under mask %04x", result[15:0], entry.c[15:0],
                         entry.d[15:0]));
        else
          $display("BIST status %04x after %0d polls", result[15:0], polls);
      end
      default: ;
    endcase
  endtask

  initial begin
    tap_busy = 0;
    wait (cycle > 0);
    forever begin
      @(negedge tck);
      if (tap_queue.size() > 0) begin
        tap_busy = 1;
        tap_run(tap_queue.pop_front());
        tap_busy = 0;
      end
    end
  end

  // ===========================================================================
  // Operation sequencer
  // ===========================================================================

  task automatic wait_tm_empty();
    while (tm_queue.size() != 0)
      @(negedge clk);
    @(negedge clk);
  endtask

  // The ready pattern may have to change while the traffic manager waits
  // for credits that only the egress can free, so a long stall also ends
  // the wait.
  task automatic wait_tm_settled();
    while (tm_queue.size() != 0 && stall_cycles < 64)
      @(negedge clk);
    @(negedge clk);
  endtask

  task automatic wait_tap_idle();
    while (tap_queue.size() != 0 || tap_busy)
      @(negedge clk);
  endtask

  function automatic bit all_complete();
    foreach (active_list[i])
      if (!packet_complete[active_list[i]])
        return 0;
    return 1;
  endfunction

  task automatic report_incomplete();
    int shown;
    shown = 0;
    foreach (active_list[i]) begin
      int packet;
      packet = active_list[i];
      if (!packet_complete[packet] && shown < 8) begin
        shown++;
        $display("  packet %0d: %0d frames received, %0d expected at least", packet,
                 packet_received[packet], packet_least(packet));
      end
    end
  endtask

  task automatic retire_complete();
    for (int i = active_list.size() - 1; i >= 0; i--) begin
      int packet;
      int first_alt;
      packet = active_list[i];
      if (!packet_complete[packet])
        continue;
      first_alt = packet_first_alt(packet);
      for (int a = first_alt; a < first_alt + packet_alts(packet); a++)
        if (alt_live[a])
          kill_alt(a);
      packet_active[packet] = 0;
      active_list.delete(i);
    end
  endtask

  task automatic drain(input int timeout);
    longint start;
    wait_tm_empty();
    wait_tap_idle();
    start = cycle;
    while (!(all_complete() && !frame_open && rb_pending_required() == 0 && credits == DESCRIPTORS)) begin
      @(negedge clk);
      if (cycle - start > longint'(timeout)) begin
        fail($sformatf("drain timed out: credits %0d, open frame %0d, readbacks %0d", credits, frame_open,
                       rb_pending_required()));
        report_incomplete();
        finish_run();
      end
    end
    repeat (24) @(negedge clk);
    rb_next = rb_sent;
    retire_complete();
  endtask

  function automatic int rb_pending_required();
    int count;
    count = 0;
    for (int i = rb_next; i < rb_sent; i++)
      if (!readbacks[i][193])
        count++;
    return count;
  endfunction

  task automatic enqueue_beat(input logic [511:0] data, input bit sop, input bit eop, input bit cfg,
                              input logic [13:0] length, input logic [7:0] group, input bit stray,
                              input int packet, input int reads);
    tm_entry_t entry;
    entry.idle = 0;
    entry.count = 0;
    entry.stray = stray;
    entry.sop = sop;
    entry.eop = eop;
    entry.cfg = cfg;
    entry.length = length;
    entry.group = group;
    entry.data = data;
    entry.packet = packet;
    entry.reads = reads;
    tm_queue.push_back(entry);
  endtask

  task automatic enqueue_idle(input int count);
    tm_entry_t entry;
    if (count <= 0)
      return;
    entry.idle = 1;
    entry.count = count;
    entry.stray = 0;
    entry.sop = 0;
    entry.eop = 0;
    entry.cfg = 0;
    entry.length = 0;
    entry.group = 0;
    entry.data = 0;
    entry.packet = -1;
    entry.reads = 0;
    tm_queue.push_back(entry);
  endtask

  task automatic run_packet(input logic [127:0] op, inout int beat_index);
    int count;
    int packet;
    logic [31:0] flags;
    count = int'(op[31:8]);
    flags = op[63:32];
    packet = op[95:64] == 32'hFFFFFFFF ? -1 : int'(op[95:64]);
    enqueue_idle(int'(op[111:96]));
    for (int i = 0; i < count; i++) begin
      enqueue_beat(beats[beat_index], i == 0 && !flags[23], i == count - 1 && !flags[24], flags[22],
                   flags[13:0], flags[21:14], flags[25], packet, i == 0 ? int'(op[127:112]) : 0);
      beat_index++;
    end
  endtask

  task automatic run_check(input int first);
    logic [511:0] data;
    logic [31:0]  low;
    logic [31:0]  high;
    logic [31:0]  value;
    logic [31:0]  status [3];
    longint start;
    wait_tm_empty();
    for (int k = 0; k < 24; k++) begin
      int expected_reads;
      int expected_drops;
      expected_reads = rb_received;
      expected_drops = rb_reads - rb_received;
      data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
              $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      data[255:0] = 0;
      data[7:0] = 8'h02;
      data[15:8] = 8'(k < 21 ? TABLE_COUNTER : TABLE_STATUS);
      data[31:16] = 16'(k < 21 ? k : k - 21);
      data[63:32] = CHECK_TAG + k;
      check_tag = CHECK_TAG + k;
      check_seen = 0;
      check_waiting = 1;
      enqueue_beat(data, 1, 1, 1, 14'd64, 8'($urandom), 0, -1, 0);
      rb_reads++;
      start = cycle;
      while (!check_seen && cycle - start < 4000)
        @(negedge clk);
      check_waiting = 0;
      if (!check_seen) begin
        fail($sformatf("no readback for %s", counter_names[k]));
        finish_run();
      end
      value = check_value[31:0];
      low = counters[first + k][31:0];
      high = counters[first + k][63:32];
      if (value < low || value > high)
        fail($sformatf("%s is %0d, expected %0d to %0d", counter_names[k], value, low, high));
      if (check_value[127:32] != 0)
        fail($sformatf("%s readback has bits above 31 set", counter_names[k]));
      if (k == 18 && value != expected_reads)
        fail($sformatf("readback_frames is %0d, %0d readback frames were received", value, expected_reads));
      if (k == 19 && value != expected_drops)
        fail($sformatf("readback_drops is %0d, %0d reads got no frame", value, expected_drops));
      if (k >= 21)
        status[k - 21] = value;
    end
    if (status[2] > status[0] || status[2] > status[1])
      fail($sformatf("credits_held %0d above free cells %0d or free descriptors %0d", status[2], status[0],
                     status[1]));
    if (credits > status[0] || credits > status[1])
      fail($sformatf("traffic manager holds %0d credits, free cells %0d, free descriptors %0d", credits,
                     status[0], status[1]));
    $display("counters checked at cycle %0d", cycle);
  endtask

  task automatic run_reset(input logic [127:0] op);
    int low;
    logic [7:0] flags;
    int strays;
    longint start;
    low = int'(op[31:8]);
    flags = op[39:32];
    strays = int'(op[47:40]);
    wait_tm_empty();
    if (flags[0]) begin
      start = cycle;
      while (!frame_open && cycle - start < longint'(op[95:64]))
        @(negedge clk);
      if (!frame_open)
        $display("note: no egress frame open at the core reset");
    end
    $display("core reset at cycle %0d, egress frame open %0d, test_mode %0d", cycle, frame_open, flags[2]);

    // With test_mode high the synchronizer is bypassed, so the core must be
    // in reset from the second edge after rst_n falls.
    reset_bypass = flags[2];
    test_mode = flags[2];
    rst_n = 1'b0;
    repeat (low) @(negedge clk);
    if (flags[1])
      ready_mode = READY_HIGH;
    rst_n = 1'b1;
    if (flags[2]) begin
      repeat (4) @(negedge clk);
      test_mode = 1'b0;
      reset_bypass = 1'b0;
    end
    for (int i = 0; i < strays; i++)
      enqueue_beat({16{$urandom}}, 1, 1, 0, 14'd64, 8'd0, 1, -1, 0);
    wait_tm_empty();
  endtask

  // The next packet goes out the given number of times, with the same
  // beats and one packet serial after another
  task automatic run_repeated(input logic [127:0] op, input int times, inout int beat_index);
    int first_beat;
    first_beat = beat_index;
    for (int i = 0; i < times; i++) begin
      beat_index = first_beat;
      if (op[95:64] != 32'hFFFFFFFF && i > 0)
        op[95:64] = op[95:64] + 32'd1;
      run_packet(op, beat_index);
    end
  endtask

  // a[1:0] is 0 to open a window of c tags from tag b, 1 to close it as
  // the reference, and 2 to close it needing at least d cycles more
  task automatic run_lag(input logic [127:0] op);
    if (op[9:8] == 2'd0) begin
      lag_open = 1;
      lag_first = op[63:32];
      lag_count = int'(op[95:64]);
      lag_seen = 0;
      lag_least = 64'h7FFFFFFFFFFFFFFF;
      lag_most = 0;
      return;
    end
    lag_open = 0;
    if (lag_seen != lag_count || lag_least != lag_most) begin
      fail($sformatf("readback lag from tag %08x: %0d of %0d frames seen, %0d to %0d cycles", lag_first,
                     lag_seen, lag_count, lag_least, lag_most));
      return;
    end
    if (op[9:8] == 2'd1) begin
      lag_reference = lag_least;
      $display("readback lag %0d cycles from read to frame", lag_least);
    end else begin
      $display("readback lag %0d cycles from read to frame, %0d more than with an empty queue", lag_least,
               lag_least - lag_reference);
      if (lag_least - lag_reference < longint'(op[127:96]))
        fail($sformatf("readback lag %0d cycles after the queue filled, %0d with an empty queue, expected %0d more",
                       lag_least, lag_reference, op[127:96]));
    end
  endtask

  task automatic run_ops();
    int beat_index;
    int repeat_count;
    logic [127:0] op;
    tap_entry_t tap;
    longint start;
    beat_index = 0;
    repeat_count = 1;
    for (int pc = 0; pc < MAX_OPS && !finished; pc++) begin
      op = ops[pc];
      case (int'(op[7:0]))
        OP_END: break;
        OP_LIMIT: cycle_limit = longint'(op[31:8]);
        OP_REPEAT: repeat_count = int'(op[31:8]);
        OP_PACKET: begin
          run_repeated(op, repeat_count, beat_index);
          repeat_count = 1;
        end
        OP_LAG: begin
          if (op[9:8] != 2'd0)
            wait_tm_empty();
          run_lag(op);
        end
        OP_IDLE: enqueue_idle(int'(op[31:8]));
        OP_DRAIN: drain(int'(op[31:8]));
        OP_READY: begin
          wait_tm_settled();
          ready_mode = int'(op[31:8]);
          ready_b = int'(op[63:32]);
          ready_c = int'(op[95:64]);
          ready_phase = 0;
        end
        OP_CHECK: run_check(int'(op[31:8]));
        OP_RESET: run_reset(op);
        OP_TAP_RESET, OP_TAP_IR, OP_TAP_DR, OP_TAP_POLL, OP_TAP_RAW, OP_TAP_CROSS: begin
          tap.kind = int'(op[7:0]);
          tap.a = 32'(op[31:8]);
          tap.b = op[63:32];
          tap.c = op[95:64];
          tap.d = op[127:96];
          tap_queue.push_back(tap);
        end
        OP_TAP_SYNC: wait_tap_idle();
        OP_WAIT_INIT: begin
          wait_tm_empty();
          start = cycle;
          while (ing_credit_init != op[8] && cycle - start < longint'(op[63:32]))
            @(negedge clk);
          if (ing_credit_init != op[8]) begin
            fail($sformatf("ing_credit_init did not reach %0d", op[8]));
            finish_run();
          end
        end
        OP_HOLD_INIT: begin
          wait_tm_empty();
          for (int i = 0; i < int'(op[63:32]); i++) begin
            @(negedge clk);
            if (ing_credit_init != op[8]) begin
              fail($sformatf("ing_credit_init left %0d", op[8]));
              break;
            end
            if (op[8] && ing_credit) begin
              fail("credit returned while ing_credit_init is high");
              break;
            end
          end
        end
        OP_ALLOW: init_allowed = op[8];
        OP_MARK: $display("phase %0d of %s at cycle %0d", op[31:8], test_name, cycle);
        OP_RATE: begin
          wait_tm_empty();
          if (op[8] == 0) begin
            rate_open = 1;
            rate_start = cycle;
            rate_frames = 0;
          end else begin
            int rate;
            rate_open = 0;
            rate = int'((longint'(rate_frames) * 1000) / (cycle - rate_start));
            $display("egress frame rate %0d.%03d frames per cycle", rate / 1000, rate % 1000);
            if (rate < int'(op[63:32]))
              fail($sformatf("egress frame rate %0d per thousand cycles, below %0d", rate, op[63:32]));
          end
        end
        OP_WORKLOAD: begin
          if (op[8] == 0) begin
            workload_armed = 1;
            workload_total = int'(op[63:32]);
            data_frames = 0;
          end else begin
            real gbps;
            if (window_end <= window_start || power_end == 0)
              fail($sformatf("workload window not found: %0d to %0d, ring full at %0d", window_start, window_end, power_end));
            else begin
              gbps = real'(window_bytes) * 8.0 / (real'(window_end - window_start) * period_ns);
              $display("FIGURE egress_gbps %0.1f", gbps);
              $display("FIGURE power_window_start_ns %0.1f", power_start_time);
              $display("FIGURE power_window_end_ns %0.1f", power_end_time);
              $display("egress window %0d to %0d, %0d bytes", window_start, window_end, window_bytes);
            end
            workload_armed = 0;
          end
        end
        OP_LATENCY: begin
          wait_tm_empty();
          if (op[8] == 0) begin
            latency_armed = 1;
          end else begin
            $display("FIGURE first_copy_latency_cycles %0d", latency_worst);
            if (latency_worst > int'(op[63:32]) || latency_count == 0)
              fail($sformatf("first copy latency %0d cycles, limit %0d", latency_worst, op[63:32]));
          end
        end
        default: fail($sformatf("unknown operation %02x", op[7:0]));
      endcase
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    cycle = 0;
    cycle_limit = 0;
    errors = 0;
    finished = 0;
    credits = 0;
    stall_cycles = 0;
    credit_stall = 0;
    rst_n = 1'b1;
    trst_n = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    ing_valid = 1'b0;
    ing_sop = 1'b0;
    ing_eop = 1'b0;
    ing_cfg = 1'b0;
    ing_len = 14'd0;
    ing_group = 8'd0;
    ing_empty = 6'd0;
    ing_data = 512'd0;
    egr_ready = 1'b1;
    ready_mode = READY_HIGH;
    ready_b = 0;
    ready_c = 0;
    ready_phase = 0;
    reset_seen_low = 0;
    reset_bypass = 0;
    reset_fall = 0;
    reset_rise = 0;
    flushed = 1;
    awaiting_first_credit = 0;
    init_allowed = 0;
    init_last = 1;
    init_run = 0;
    init_lead = 0;
    tables_intact = 0;
    monitor_on = 0;
    sop_on_bus = -1;
    frame_start = 0;
    frame_open = 0;
    hold_pending = 0;
    data_frames = 0;
    rb_sent = 0;
    rb_next = 0;
    rb_reads = 0;
    rb_received = 0;
    check_waiting = 0;
    check_seen = 0;
    lag_open = 0;
    lag_reference = 0;
    workload_armed = 0;
    workload_first_beat = 0;
    power_end = 0;
    window_start = 0;
    window_end = 0;
    window_bytes = 0;
    window_open = 0;
    latency_armed = 0;
    latency_waiting = 0;
    latency_worst = 0;
    latency_count = 0;
    rate_open = 0;
    tap_in_reset = 1;
    tap_ir_value = 4'b0001;
    foreach (packet_active[i]) begin
      packet_active[i] = 0;
      packet_complete[i] = 1;
      packet_received[i] = 0;
      packet_beats[i] = 0;
    end
    build_crc_table();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      case_dir = $sformatf("tests/cases/%s_%0d", test_name, seed);
    else begin
      seed = 1;
      case_dir = $sformatf("tests/cases/%s", test_name);
    end
    void'($urandom(seed));
    $display("run %s from %s, clock period %0.3f ns", test_name, case_dir, period_ns);
    ops[0] = 0;
    $readmemh({case_dir, "/ops.hex"}, ops);
    $readmemh({case_dir, "/beats.hex"}, beats);
    $readmemh({case_dir, "/packets.hex"}, packets);
    $readmemh({case_dir, "/alts.hex"}, alts);
    $readmemh({case_dir, "/copies.hex"}, copies);
    $readmemh({case_dir, "/frames.hex"}, frames);
    $readmemh({case_dir, "/fbytes.hex"}, fbytes);
    $readmemh({case_dir, "/readback.hex"}, readbacks);
    $readmemh({case_dir, "/counters.hex"}, counters);
    if (int'(ops[0][7:0]) != OP_LIMIT) begin
      fail($sformatf("no case found in %s", case_dir));
      finish_run();
    end

    // Both resets fall after time zero, so that an asynchronous reset sees
    // an edge, and trst_n is held over two tck edges.
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    wait (cycle > 2);
    run_ops();
    wait_tm_empty();
    wait_tap_idle();
    repeat (16) @(negedge clk);
    finish_run();
  end

endmodule
