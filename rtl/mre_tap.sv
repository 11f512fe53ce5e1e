// =============================================================================
// mre_tap.sv    IEEE 1149.1 test access port with BIST registers
// =============================================================================

module mre_tap (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,

    // BIST handshake
    output logic        bist_request,
    input  logic        bist_acknowledge,
    input  logic [14:0] bist_result
);

    // -------------------------------------------------------------------------
    // Instructions
    // -------------------------------------------------------------------------

    localparam logic [3:0]  IDCODE       = 4'b0001;
    localparam logic [3:0]  BIST_CTRL    = 4'b0010;
    localparam logic [3:0]  BIST_STATUS  = 4'b0011;
    localparam logic [31:0] IDCODE_VALUE = 32'h14D5_2001;

    // -------------------------------------------------------------------------
    // State machine
    // -------------------------------------------------------------------------

    localparam logic [3:0] EXIT2_DR         = 4'h0;
    localparam logic [3:0] EXIT1_DR         = 4'h1;
    localparam logic [3:0] SHIFT_DR         = 4'h2;
    localparam logic [3:0] PAUSE_DR         = 4'h3;
    localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
    localparam logic [3:0] UPDATE_DR        = 4'h5;
    localparam logic [3:0] CAPTURE_DR       = 4'h6;
    localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
    localparam logic [3:0] EXIT2_IR         = 4'h8;
    localparam logic [3:0] EXIT1_IR         = 4'h9;
    localparam logic [3:0] SHIFT_IR         = 4'hA;
    localparam logic [3:0] PAUSE_IR         = 4'hB;
    localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam logic [3:0] UPDATE_IR        = 4'hD;
    localparam logic [3:0] CAPTURE_IR       = 4'hE;
    localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

    logic [3:0] state;
    logic [3:0] next_state;

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
            UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            default:          next_state = TEST_LOGIC_RESET;
        endcase
    end

    // trst_n is used without a synchronizer. With tms held high while it
    // rises, every register with a reset keeps its reset value in
    // Test-Logic-Reset, so a late release in one flop cannot split the state.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            state <= TEST_LOGIC_RESET;
        else
            state <= next_state;
    end

    // -------------------------------------------------------------------------
    // Instruction register
    // -------------------------------------------------------------------------

    logic [3:0] instruction;
    logic [3:0] instruction_shift;

    always_ff @(posedge tck) begin
        if (state == CAPTURE_IR)
            instruction_shift <= 4'b0001;
        else if (state == SHIFT_IR)
            instruction_shift <= {tdi, instruction_shift[3:1]};
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            instruction <= IDCODE;
        else if (state == TEST_LOGIC_RESET)
            instruction <= IDCODE;
        else if (state == UPDATE_IR)
            instruction <= instruction_shift;
    end

    // -------------------------------------------------------------------------
    // BIST handshake
    // -------------------------------------------------------------------------

    logic        acknowledge_seen;
    logic        bist_pending;
    logic [14:0] result;
    logic [31:0] data_shift;
    logic        control_update;
    logic        result_taken;

    mre_sync acknowledge_sync (
        .clk      (tck),
        .data_in  (bist_acknowledge),
        .data_out (acknowledge_seen)
    );

    // BIST_CTRL is loaded on the tck edge that enters Update-DR, so that a
    // request or cancel reaches the core in Update-DR itself and never waits
    // in the TAP for a later tck edge, which may come only after a core reset
    // or never while tck is stopped.
    assign control_update = next_state == UPDATE_DR && instruction == BIST_CTRL;
    assign result_taken   = bist_request && acknowledge_seen;

    // A request is raised only while the acknowledge is seen low, which after
    // a TAP reset also keeps an acknowledge left high by the core from being
    // taken for the answer to a new request.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            bist_pending <= 1'b0;
            bist_request <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            bist_pending <= 1'b0;
            bist_request <= 1'b0;
        end else begin
            if (control_update)
                bist_pending <= data_shift[0];
            else if (result_taken)
                bist_pending <= 1'b0;

            if (result_taken || (control_update && !data_shift[0]))
                bist_request <= 1'b0;
            else if ((bist_pending || control_update) && !acknowledge_seen)
                bist_request <= 1'b1;
        end
    end

    // bist_result is held by the core while its acknowledge is high, so it is
    // sampled here without a synchronizer.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            result <= 15'd0;
        else if (result_taken)
            result <= bist_result;
        else if (control_update && data_shift[0] && !bist_pending)
            result <= 15'd0;
    end

    // -------------------------------------------------------------------------
    // Data registers
    // -------------------------------------------------------------------------

    always_ff @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            case (instruction)
                IDCODE:      data_shift <= IDCODE_VALUE;
                BIST_CTRL:   data_shift <= {31'd0, bist_pending};
                BIST_STATUS: data_shift <= {16'd0, bist_pending, result};
                default:     data_shift <= 32'd0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IDCODE:      data_shift <= {tdi, data_shift[31:1]};
                BIST_STATUS: data_shift <= {16'd0, tdi, data_shift[15:1]};
                default:     data_shift <= {31'd0, tdi};
            endcase
        end
    end

    // -------------------------------------------------------------------------
    // Test data out
    // -------------------------------------------------------------------------

    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n)
            tdo <= 1'b0;
        else if (state == SHIFT_IR)
            tdo <= instruction_shift[0];
        else if (state == SHIFT_DR)
            tdo <= data_shift[0];
        else
            tdo <= 1'b0;
    end

endmodule
