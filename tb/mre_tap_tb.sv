// =============================================================================
// mre_tap_tb.sv    TAP and memory BIST on the netlist
// =============================================================================

`timescale 1ns / 1ps

module mre_tap_tb;

  localparam real CLK_NS = 1.0;
  localparam real TCK_NS = 20.0;

  localparam logic [3:0]  BIST_CTRL    = 4'b0010;
  localparam logic [3:0]  BIST_STATUS  = 4'b0011;
  localparam logic [31:0] IDCODE_VALUE = 32'h14D5_2001;

  localparam logic [15:0] DONE    = 16'h2000;
  localparam logic [15:0] REFUSED = 16'h4000;
  localparam logic [15:0] BUSY    = 16'h8000;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         tck = 1'b0;
  bit           tck_running = 1'b1;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic [15:0]  scan_out;

  logic         ing_valid = 1'b0;
  logic         ing_sop = 1'b0;
  logic         ing_eop = 1'b0;
  logic [13:0]  ing_len = '0;
  logic         ing_credit;
  logic         ing_credit_init;
  logic         egr_valid;
  logic         egr_sop;
  logic         egr_eop;
  logic [5:0]   egr_empty;
  logic [7:0]   egr_port;
  logic         egr_cfg;
  logic [511:0] egr_data;

  mre dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .tck             (tck),
    .trst_n          (trst_n),
    .ing_valid       (ing_valid),
    .ing_sop         (ing_sop),
    .ing_eop         (ing_eop),
    .ing_empty       (6'd0),
    .ing_len         (ing_len),
    .ing_group       (8'd3),
    .ing_cfg         (1'b0),
    .ing_data        ({8{64'h4500_05DC_0000_4000}}),
    .ing_credit      (ing_credit),
    .ing_credit_init (ing_credit_init),
    .egr_valid       (egr_valid),
    .egr_ready       (1'b1),
    .egr_sop         (egr_sop),
    .egr_eop         (egr_eop),
    .egr_empty       (egr_empty),
    .egr_port        (egr_port),
    .egr_cfg         (egr_cfg),
    .egr_data        (egr_data),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  always #(CLK_NS / 2) clk = ~clk;
  // A stopped tck stays low and restarts on the same phase
  always #(TCK_NS / 2) tck = tck_running ? ~tck : 1'b0;

  int errors = 0;

  task automatic check(input bit good, input string what);
    if (good) begin
      $display("PASS tap: %s", what);
    end else begin
      $display("FAIL tap: %s", what);
      errors++;
    end
  endtask

  // ===========================================================================
  // TAP access
  // ===========================================================================

  // tms and tdi change on the falling edge of tck, and tdo, which the TAP
  // drives on the falling edge, is sampled on the rising edge.
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    bit unused;
    @(negedge tck);
    trst_n = 1'b0;
    tms    = 1'b1;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // Run-Test/Idle to Run-Test/Idle
  task automatic tap_instruction(input logic [3:0] value);
    bit out;
    tap_step(1, 0, out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, value[i], out);
    tap_step(1, 0, out);
    tap_step(0, 0, out);
  endtask

  task automatic tap_data(input int bits, input logic [31:0] value, output logic [31:0] result);
    bit out;
    result = '0;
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

  task automatic bist_request(input bit value);
    logic [31:0] unused;
    tap_instruction(BIST_CTRL);
    tap_data(1, 32'(value), unused);
  endtask

  task automatic bist_status(output logic [15:0] status);
    logic [31:0] result;
    tap_instruction(BIST_STATUS);
    tap_data(16, '0, result);
    status = result[15:0];
  endtask

  task automatic bist_wait(output logic [15:0] status, input int limit);
    int polls = 0;
    do begin
      bist_status(status);
      polls++;
    end while (status[15] && polls < limit);
  endtask

  // ===========================================================================
  // Core
  // ===========================================================================

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // After a reset the root sweep runs and credits come back
  task automatic wait_credits(output bit ready);
    int cycles = 0;
    while (ing_credit_init !== 1'b0 && cycles < 5000) begin
      @(posedge clk);
      cycles++;
    end
    ready = ing_credit_init === 1'b0;
  endtask

  task automatic wait_init_high(output bit seen, input int limit);
    int cycles = 0;
    while (ing_credit_init !== 1'b1 && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    seen = ing_credit_init === 1'b1;
  endtask

  // Cycles with ing_credit_init high, to see that a run did not start
  int init_high_cycles = 0;

  always @(posedge clk)
    if (ing_credit_init !== 1'b0)
      init_high_cycles++;

  // ===========================================================================
  // BIST request across a core reset
  // ===========================================================================

  // BIST_CTRL 1 from Run-Test/Idle, with the instruction already loaded, and
  // rst_n low for 20 cycles from offset cycles after t0, the falling edge of
  // tck in Update-DR. With stop set, tck stays low from its first falling
  // edge in Run-Test/Idle until stop cycles after rst_n rises.
  task automatic request_across_reset(input int offset, input int stop, output bit idle_before);
    bit      out;
    realtime t0;

    @(negedge tck);
    t0 = $realtime + 6 * TCK_NS;
    fork
      begin
        tap_step(1, 0, out);
        tap_step(0, 0, out);
        tap_step(0, 0, out);
        tap_step(1, 1, out);
        idle_before = !out;
        tap_step(1, 0, out);
        tap_step(0, 0, out);
        if (stop > 0) begin
          @(negedge tck);
          tck_running = 1'b0;
        end
      end
      begin
        while ($realtime < t0 + offset * CLK_NS)
          @(negedge clk);
        rst_n = 1'b0;
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
      end
    join

    if (stop > 0) begin
      repeat (stop) @(negedge clk);
      tck_running = 1'b1;
    end
  endtask

  // No run after the reset: credits return, ing_credit_init stays low, and
  // the BIST_CTRL capture shows the request busy until this scan cancels it
  task automatic check_held(input int offset, input int stop);
    logic [31:0] result;
    logic [15:0] status;
    bit          idle_before;
    bit          ready;
    bit          busy_read;
    int          init_before;

    request_across_reset(offset, stop, idle_before);
    busy_read = 1'b1;
    if (stop > 0) begin
      bist_status(status);
      busy_read = status == BUSY;
      tap_instruction(BIST_CTRL);
    end
    wait_credits(ready);
    init_before = init_high_cycles;
    repeat (100) @(posedge clk);
    tap_data(1, 0, result);
    check(idle_before && ready && busy_read && init_high_cycles == init_before && result[0],
          $sformatf("request across rst_n at offset %0d, tck stopped %0d: %s", offset, stop,
                    $sformatf("idle before %0d, credits %0d, no run %0d, busy %0d and %0d", idle_before, ready,
                              init_high_cycles == init_before, busy_read, result[0])));
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    logic [31:0] result;
    logic [15:0] status;
    bit          ready;
    bit          seen;
    int          init_before;
    int          held_offsets [7] = '{-19, -9, 0, 8, 12, 20, 40};
    bit          idle_before;

    #2;
    rst_n  = 1'b0;
    trst_n = 1'b0;
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    tap_reset();
    wait_credits(ready);
    check(ready, "credits returned after reset");

    // IDCODE after Test-Logic-Reset
    tap_data(32, '0, result);
    check(result == IDCODE_VALUE, $sformatf("IDCODE %08x after reset, expected %08x", result, IDCODE_VALUE));

    // -------------------------------------------------------------------------
    // BIST on an idle core
    // -------------------------------------------------------------------------

    bist_request(1);
    bist_wait(status, 100);
    check(status == DONE, $sformatf("BIST on the idle core, status %04x, expected %04x", status, DONE));
    check(ing_credit_init === 1'b1, "ing_credit_init held after the run");
    bist_request(0);
    core_reset();
    wait_credits(ready);
    check(ready, "credits returned after the core reset that follows BIST");

    // -------------------------------------------------------------------------
    // BIST with traffic present
    // -------------------------------------------------------------------------

    // A first beat without its last keeps a packet open, so the core is busy
    @(negedge clk);
    ing_valid = 1'b1;
    ing_sop   = 1'b1;
    ing_len   = 14'd1500;
    @(negedge clk);
    ing_valid = 1'b0;
    ing_sop   = 1'b0;
    repeat (20) @(posedge clk);

    init_before = init_high_cycles;
    bist_request(1);
    bist_wait(status, 100);
    check(status == REFUSED, $sformatf("BIST with a packet open, status %04x, expected %04x", status, REFUSED));
    check(init_high_cycles == init_before, "ing_credit_init stays low through the refused request");
    bist_request(0);
    core_reset();
    wait_credits(ready);
    check(ready, "credits returned after the core reset");

    // -------------------------------------------------------------------------
    // BIST aborted by trst_n
    // -------------------------------------------------------------------------

    bist_request(1);
    wait_init_high(seen, 3000);
    check(seen, "ing_credit_init raised for the run");
    repeat (600) @(posedge clk);
    tap_reset();
    tap_data(32, '0, result);
    check(result == IDCODE_VALUE, $sformatf("IDCODE %08x after trst_n", result));
    repeat (4000) @(posedge clk);
    bist_status(status);
    check(status == 16'h0000, $sformatf("status %04x after the abort, expected 0000 and no late result",
                                        status));
    check(ing_credit_init === 1'b1, "ing_credit_init held after the abort until a core reset");
    core_reset();
    wait_credits(ready);
    check(ready, "credits returned after the core reset that follows the abort");

    // -------------------------------------------------------------------------
    // Core reset during a run
    // -------------------------------------------------------------------------

    // The request stays high across the reset, so the core must not start
    // again and the TAP shows it busy until it is withdrawn.
    bist_request(1);
    wait_init_high(seen, 3000);
    check(seen, "ing_credit_init raised for the second run");
    repeat (600) @(posedge clk);
    core_reset();
    wait_credits(ready);
    check(ready, "credits returned after rst_n alone during the run");
    init_before = init_high_cycles;
    repeat (5000) @(posedge clk);
    bist_status(status);
    check(status == BUSY, $sformatf("status %04x after rst_n alone, expected %04x", status, BUSY));
    check(init_high_cycles == init_before, "no run replayed after rst_n alone");
    bist_request(0);
    bist_status(status);
    check(status == 16'h0000, $sformatf("status %04x once withdrawn, expected 0000", status));

    bist_request(1);
    bist_wait(status, 100);
    check(status == DONE, $sformatf("BIST after the withdrawn request, status %04x, expected %04x", status,
                                    DONE));
    bist_request(0);

    // -------------------------------------------------------------------------
    // Request across a core reset
    // -------------------------------------------------------------------------

    // Offsets on both sides of the window from 19 cycles before t0 to 8
    // after it, in which a request that reached the core only after the
    // reset would start a March
    core_reset();
    wait_credits(ready);
    tap_instruction(BIST_CTRL);
    foreach (held_offsets[i])
      check_held(held_offsets[i], 0);
    check_held(24, 10);
    check_held(24, 3000);

    // Update-DR 30 cycles after rst_n rises is a new request and runs
    request_across_reset(-50, 0, idle_before);
    bist_wait(status, 100);
    check(idle_before && status == DONE,
          $sformatf("request 30 cycles after rst_n rose, status %04x, expected %04x", status, DONE));
    bist_request(0);
    core_reset();
    wait_credits(ready);
    check(ready, "credits returned after the last core reset");

    if (errors == 0)
      $display("PASS tap: TAP and memory BIST");
    else
      $display("FAIL tap: %0d checks failed", errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL tap: watchdog at 1 ms");
    $finish;
  end

endmodule
