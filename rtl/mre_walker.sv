// =============================================================================
// mre_walker.sv    Depth-first walk of the replication tree
// =============================================================================

module mre_walker
  import mre_secded_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // Walk queue
  input  logic         walk_valid,
  output logic         walk_ready,
  input  logic [6:0]   walk_packet,
  input  logic [31:0]  walk_root,
  output logic         walk_start,

  // Walk completion
  output logic         walk_done_valid,
  output logic [6:0]   walk_done_packet,
  output logic [6:0]   walk_done_legs,

  // Legs toward mre_leg
  output logic         lookup_valid,
  output logic [7:0]   lookup_port,
  output logic [8:0]   lookup_template,
  output logic [3:0]   lookup_mtu,
  output logic         issue_valid,
  input  logic         leg_hold,
  input  logic         leg_busy,

  // Configuration
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [2:0]   cfg_table,
  input  logic [9:0]   cfg_index,
  input  logic [127:0] cfg_wdata,
  output logic [63:0]  node_read_data,

  // Counter events
  output logic         event_legs_issued,
  output logic         event_ecc_corrected,
  output logic         event_ecc_uncorrectable,
  output logic         event_walk_error,
  output logic         event_walk_ended,
  output logic         event_root_mismatch,

  // Memory BIST
  input  logic         bist_run,
  input  logic         bist_enable,
  input  logic         bist_read,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_pattern,
  output logic [3:0]   bist_mismatch,

  output logic         walk_busy
);

  localparam logic [2:0] TABLE_NODE     = 3'd1;
  localparam logic [2:0] TABLE_NODE_RAW = 3'd2;
  localparam logic [2:0] TABLE_TEMPLATE = 3'd3;
  localparam logic [2:0] TABLE_MTU      = 3'd4;
  localparam int         STACK_DEPTH    = 7;

  // ===========================================================================
  // Declarations
  // ===========================================================================

  logic              cfg_node;
  logic              cfg_steal;
  logic              cfg_mtu_write;
  logic [3:0]        cfg_macro;
  logic [63:0]       cfg_node_word;

  logic [3:0][63:0]  macro_read_data;
  logic [3:0]        macro_select;
  logic [3:0]        macro_ce;
  logic [3:0]        macro_we;
  logic [7:0]        macro_address;

  logic [4:0]        source_q;
  logic [63:0]       replay_word_q;
  logic              replay_kill_q;
  logic [63:0]       node_word;
  logic              kill_in;
  logic              loop_valid_q;

  logic              left_fanout;
  logic              right_fanout;
  logic              steer_early;
  logic [9:0]        early_node;
  logic              has_next;
  logic [9:0]        next_node;
  logic              read_walk;
  logic              hold;
  logic              processed;
  logic              keep_word;

  logic [6:0]        check;
  logic [6:0]        word_check;
  logic [4:0]        source_parity;
  logic [63:0]       word_q;
  logic [5:0]        syndrome_q;
  logic              parity_q;
  logic              error_check_q;
  logic              error;
  logic [63:0]       corrected_word;

  logic              pending_q;
  logic              pending_kill_q;
  logic              pending_push_q;
  logic              pending_pop_q;
  logic              pending_leaf_end_q;
  logic              pending_overflow_q;
  logic              pending_end_q;
  logic              pending_limit_q;

  logic [9:0]        stack_q [STACK_DEPTH];
  logic [9:0]        popped_q;
  logic [2:0]        stack_depth_q;
  logic              stack_nonempty_q;
  logic              stack_full_q;
  logic              stack_clear;
  logic              shift_down;
  logic              shift_up;
  logic [9:0]        push_value;
  logic [2:0]        stack_depth_next;

  logic              active_q;
  logic [6:0]        packet_q;
  logic [6:0]        root_legs_q;
  logic [6:0]        legs_q;
  logic [6:0]        legs_next;
  logic [6:0]        legs_final;
  logic              last_leg;
  logic              ending;
  logic              walk_error;

  logic              node_read_q;
  logic [3:0]        node_read_macro_q;
  logic [63:0]       node_read_word;
  logic [63:0]       node_read_data_q;

  logic              walk_done_valid_q;
  logic [6:0]        walk_done_packet_q;
  logic [6:0]        walk_done_legs_q;
  logic              event_legs_issued_q;
  logic              event_ecc_corrected_q;
  logic              event_ecc_uncorrectable_q;
  logic              event_walk_error_q;
  logic              event_walk_ended_q;
  logic              event_root_mismatch_q;
  logic              uncorrectable_set;
  logic              walk_error_set;
  logic              uncorrectable_seen_q;

  // ===========================================================================
  // Configuration access
  // ===========================================================================

  assign cfg_node = cfg_valid & ((cfg_table == TABLE_NODE) | (cfg_table == TABLE_NODE_RAW));

  // A template access holds the walk too, because each walk step reads the
  // template of its node in the same cycle.
  assign cfg_steal = cfg_node | (cfg_valid & (cfg_table == TABLE_TEMPLATE));

  // No walk starts in the cycle of an MTU profile write, because mre_leg
  // forms the decisions of a new walk from the stored profiles.
  assign cfg_mtu_write = cfg_valid & cfg_write & (cfg_table == TABLE_MTU);

  always_comb begin
    cfg_macro = 4'd0;
    cfg_macro[cfg_index[9:8]] = 1'b1;
  end

  // A NODE write arrives with its check bits already in place
  assign cfg_node_word = cfg_wdata[63:0];

  // ===========================================================================
  // Walk loop
  // ===========================================================================

  // Node word from the macro read last cycle, or from the replay register
  always_comb begin
    node_word = replay_word_q & {64{source_q[4]}};
    for (int macro = 0; macro < 4; macro++) begin
      node_word = node_word | (macro_read_data[macro] & {64{source_q[macro]}});
    end
  end

  assign kill_in = source_q[4] & replay_kill_q;

  // Child select. This path runs from the macro output to the macro address
  // in one cycle and is the tightest in the block, so nothing is added here.
  assign left_fanout  = |node_word[26:20];
  assign right_fanout = |node_word[33:27];
  assign has_next     = left_fanout | right_fanout | stack_nonempty_q;

  // Step control
  assign ending     = pending_q & ~error & pending_end_q;
  assign walk_error = pending_overflow_q | (pending_limit_q & ~pending_leaf_end_q);
  assign hold       = cfg_steal | leg_hold;
  assign processed  = loop_valid_q & ~error & ~hold & ~ending;
  assign keep_word  = loop_valid_q & ~error & hold & ~ending;

  assign walk_ready = ~reset & ~bist_run & ~cfg_steal & ~cfg_mtu_write & (~active_q | ending);
  assign walk_start = walk_valid & walk_ready;
  assign next_node  = walk_start ? walk_root[9:0] : (left_fanout ? node_word[9:0] : (right_fanout ? node_word[19:10] : stack_q[0]));
  assign read_walk  = walk_start | (processed & has_next);

  // Node macro ports. Every node macro is enabled on a walk step, so that
  // the enables come from registers and only the address closes the loop.
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      macro_select[macro] = read_walk & (next_node[9:8] == 2'(macro));
      macro_ce[macro]     = (cfg_node & cfg_macro[macro]) | walk_start | processed;
      macro_we[macro]     = cfg_node & cfg_write & cfg_macro[macro];
    end
  end

  // The registered choices are merged first, so the node word passes one
  // select on its way to the address.
  assign steer_early   = cfg_node | walk_start;
  assign early_node    = cfg_node ? cfg_index : (walk_start ? walk_root[9:0] : stack_q[0]);
  assign macro_address = (~steer_early & left_fanout) ? node_word[7:0] : ((~steer_early & right_fanout) ? node_word[17:10] : early_node[7:0]);

  // ===========================================================================
  // Check and replay
  // ===========================================================================

  // The overall parity is formed on each source before the select, because
  // its 64-input tree is one level deeper than the syndrome.
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      source_parity[macro] = ^macro_read_data[macro];
    end
    source_parity[4] = ^replay_word_q;
  end

  assign word_check     = secded_check(node_word);
  assign check          = {|(source_parity & source_q), word_check[5:0]};
  assign corrected_word = word_q ^ secded_flip_mask(syndrome_q);

  always_ff @(posedge clk) begin
    word_q     <= node_word;
    syndrome_q <= check[5:0];
    parity_q   <= check[6];
  end

  // The check result is registered alone, and the pending step qualifies
  // it, to keep the gating off the end of the check tree.
  always_ff @(posedge clk) begin
    error_check_q <= check != 7'd0;
  end

  assign error = pending_q & ~pending_kill_q & error_check_q;

  // An uncorrectable word replays with both fanouts cleared, so the walk
  // continues from the stack and the word issues no leg.
  always_ff @(posedge clk) begin
    if (error) begin
      replay_word_q <= parity_q ? corrected_word : {word_q[63:34], 14'd0, word_q[19:0]};
      replay_kill_q <= ~parity_q;
    end else if (keep_word) begin
      replay_word_q <= node_word;
      replay_kill_q <= kill_in;
    end
  end

  // Loop source for the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      source_q     <= 5'd0;
      loop_valid_q <= 1'b0;
    end else if (error | keep_word) begin
      source_q     <= 5'b1_0000;
      loop_valid_q <= 1'b1;
    end else begin
      source_q     <= {1'b0, macro_select};
      loop_valid_q <= read_walk;
    end
  end

  // ===========================================================================
  // Pending step
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= processed;
    end
  end

  always_ff @(posedge clk) begin
    pending_kill_q     <= kill_in;
    pending_push_q     <= left_fanout & right_fanout & ~stack_full_q;
    pending_pop_q      <= ~left_fanout & ~right_fanout & stack_nonempty_q;
    pending_leaf_end_q <= ~left_fanout & ~right_fanout & ~stack_nonempty_q;
    pending_overflow_q <= left_fanout & right_fanout & stack_full_q;
    pending_limit_q    <= last_leg;
    pending_end_q      <= last_leg | (~left_fanout & ~right_fanout & ~stack_nonempty_q) | (left_fanout & right_fanout & stack_full_q);
  end

  assign issue_valid = pending_q & ~pending_kill_q & ~error_check_q;

  // ===========================================================================
  // Stack of pending right children
  // ===========================================================================

  // The step of the word read in the cycle before is applied at once and is
  // undone when its check fails one cycle later.
  assign stack_clear = reset | ending | walk_start;
  assign shift_down  = ~stack_clear & (error ? pending_pop_q : (processed & left_fanout & right_fanout & ~stack_full_q));
  assign shift_up    = ~stack_clear & (error ? pending_push_q : (processed & ~left_fanout & ~right_fanout & stack_nonempty_q));
  assign push_value  = error ? popped_q : node_word[19:10];

  always_ff @(posedge clk) begin
    if (shift_down) begin
      stack_q[0] <= push_value;
      for (int entry = 1; entry < STACK_DEPTH; entry++) begin
        stack_q[entry] <= stack_q[entry - 1];
      end
    end else if (shift_up) begin
      popped_q <= stack_q[0];
      for (int entry = 0; entry < STACK_DEPTH - 1; entry++) begin
        stack_q[entry] <= stack_q[entry + 1];
      end
    end
  end

  always_comb begin
    stack_depth_next = stack_depth_q;
    if (stack_clear) begin
      stack_depth_next = 3'd0;
    end else if (shift_down) begin
      stack_depth_next = stack_depth_q + 3'd1;
    end else if (shift_up) begin
      stack_depth_next = stack_depth_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    stack_depth_q    <= stack_depth_next;
    stack_nonempty_q <= (stack_depth_next != 3'd0);
    stack_full_q     <= (stack_depth_next == 3'(STACK_DEPTH));
  end

  // ===========================================================================
  // Walk state
  // ===========================================================================

  // The word in the loop is the 64th leg when 63 legs are issued by the end
  // of this cycle. The walk then ends at its issue, unless its check fails.
  assign last_leg = ~kill_in & (legs_final == 7'd63);

  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
    end else begin
      active_q <= walk_start | (active_q & ~ending);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      packet_q    <= walk_packet;
      root_legs_q <= walk_root[16:10];
    end
  end

  assign legs_final = legs_q + 7'(issue_valid);
  assign legs_next  = walk_start ? 7'd0 : legs_final;

  always_ff @(posedge clk) begin
    legs_q <= legs_next;
  end

  // ===========================================================================
  // Node readback
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      node_read_q <= 1'b0;
    end else begin
      node_read_q <= cfg_node & ~cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    node_read_macro_q <= cfg_macro;
  end

  always_comb begin
    node_read_word = 64'd0;
    for (int macro = 0; macro < 4; macro++) begin
      node_read_word = node_read_word | (macro_read_data[macro] & {64{node_read_macro_q[macro]}});
    end
  end

  always_ff @(posedge clk) begin
    node_read_data_q <= node_read_q ? node_read_word : 64'd0;
  end

  assign node_read_data = node_read_data_q;

  // ===========================================================================
  // Completion and counter events
  // ===========================================================================

  assign uncorrectable_set = ~reset & error & ~parity_q;
  assign walk_error_set    = ~reset & ending & walk_error;

  // Uncorrectable node read in the current walk. It has no reset, because a
  // walk start clears it before any walk can end.
  always_ff @(posedge clk) begin
    if (walk_start) begin
      uncorrectable_seen_q <= 1'b0;
    end else if (uncorrectable_set) begin
      uncorrectable_seen_q <= 1'b1;
    end
  end

  // The bit is set from the event's next state, so it is in time only if no
  // walk ends in the cycle of an uncorrectable read or the cycle after
  assert property (@(posedge clk) disable iff (reset)
    !(ending & (uncorrectable_set | event_ecc_uncorrectable_q)));

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_done_valid_q         <= 1'b0;
      event_legs_issued_q       <= 1'b0;
      event_ecc_corrected_q     <= 1'b0;
      event_ecc_uncorrectable_q <= 1'b0;
      event_walk_error_q        <= 1'b0;
      event_walk_ended_q        <= 1'b0;
      event_root_mismatch_q     <= 1'b0;
    end else begin
      walk_done_valid_q         <= ending;
      event_legs_issued_q       <= issue_valid;
      event_ecc_corrected_q     <= error & parity_q;
      event_ecc_uncorrectable_q <= uncorrectable_set;
      event_walk_error_q        <= walk_error_set;
      event_walk_ended_q        <= ending;
      event_root_mismatch_q     <= ending & (legs_final != root_legs_q) & ~walk_error_set & ~uncorrectable_seen_q;
    end
  end

  always_ff @(posedge clk) begin
    walk_done_packet_q <= packet_q;
    walk_done_legs_q   <= legs_final;
  end

  assign walk_done_valid         = walk_done_valid_q;
  assign walk_done_packet        = walk_done_packet_q;
  assign walk_done_legs          = walk_done_legs_q;
  assign event_legs_issued       = event_legs_issued_q;
  assign event_ecc_corrected     = event_ecc_corrected_q;
  assign event_ecc_uncorrectable = event_ecc_uncorrectable_q;
  assign event_walk_error        = event_walk_error_q;
  assign event_walk_ended        = event_walk_ended_q;
  assign event_root_mismatch     = event_root_mismatch_q;

  assign walk_busy = active_q | walk_done_valid_q | leg_busy;

  // ===========================================================================
  // Leg lookup
  // ===========================================================================

  assign lookup_valid    = processed & ~kill_in;
  assign lookup_port     = node_word[41:34];
  assign lookup_template = node_word[50:42];
  assign lookup_mtu      = node_word[54:51];

  // ===========================================================================
  // Node macros
  // ===========================================================================

  for (genvar macro = 0; macro < 4; macro++) begin : node_memory
    mre_sram #(
      .WORDS (256),
      .BITS  (64)
    ) node_sram (
      .clk           (clk),
      .ce            (macro_ce[macro]),
      .we            (macro_we[macro]),
      .address       (macro_address),
      .write_data    (cfg_node_word),
      .read_data     (macro_read_data[macro]),
      .bist_enable   (bist_enable),
      .bist_read     (bist_read),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_pattern  (bist_pattern),
      .bist_mismatch (bist_mismatch[macro])
    );
  end

endmodule
