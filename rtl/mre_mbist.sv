// =============================================================================
// mre_mbist.sv    March C- memory BIST controller for all macros
// =============================================================================

module mre_mbist (
    input  logic        clk,
    input  logic        reset,

    // Core state
    input  logic        ring_idle,
    input  logic        walk_busy,
    input  logic        frame_busy,
    output logic        bist_hold,
    output logic        bist_drain,
    output logic        bist_run,

    // Macro bus
    output logic        bist_enable,
    output logic        bist_read,
    output logic        bist_write,
    output logic [7:0]  bist_address,
    output logic        bist_pattern,
    input  logic [12:0] bist_mismatch,

    // TAP handshake
    input  logic        bist_request,
    output logic        bist_acknowledge,
    output logic [14:0] bist_result
);

    // Cycles from the last operation on the bus until its compare result has
    // been added to the fail bits (wrapper capture, macro read, compare, and
    // the input register here), with one cycle of margin.
    localparam int FINISH_CYCLES = 6;

    // Cycles in a row with the request seen low before the first request
    // after a core reset can be taken as new
    localparam int LOW_CYCLES = 4;

    // -------------------------------------------------------------------------
    // Inputs
    // -------------------------------------------------------------------------

    logic request_seen;

    mre_sync request_sync (
        .clk      (clk),
        .data_in  (bist_request),
        .data_out (request_seen)
    );

    logic        core_idle;
    logic [12:0] mismatch_seen;

    always_ff @(posedge clk) begin
        core_idle     <= ring_idle & ~walk_busy & ~frame_busy;
        mismatch_seen <= bist_mismatch;
    end

    // -------------------------------------------------------------------------
    // March C- sequence
    // -------------------------------------------------------------------------

    // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
    // 4 down(r1,w0), 5 up(r0). Every read expects the inverse of the
    // element's lowest bit and every write stores that bit.
    logic [2:0] element;
    logic [7:0] address;
    logic       second_operation;
    logic       marching;

    logic       two_operations;
    logic       descending;
    logic       write_operation;
    logic       last_address;
    logic       last_operation;
    logic       next_descending;

    assign two_operations  = element != 3'd0 && element != 3'd5;
    assign descending      = element == 3'd3 || element == 3'd4;
    assign write_operation = element == 3'd0 || second_operation;
    assign last_address    = descending ? address == 8'd0 : address == 8'd255;
    assign last_operation  = element == 3'd5 && last_address;
    assign next_descending = element == 3'd2 || element == 3'd3;

    always_ff @(posedge clk) begin
        if (!marching) begin
            element          <= 3'd0;
            address          <= 8'd0;
            second_operation <= 1'b0;
        end else if (two_operations && !second_operation) begin
            second_operation <= 1'b1;
        end else if (last_address) begin
            second_operation <= 1'b0;
            element          <= element + 3'd1;
            address          <= next_descending ? 8'd255 : 8'd0;
        end else begin
            second_operation <= 1'b0;
            address          <= descending ? address - 8'd1 : address + 8'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Macro bus
    // -------------------------------------------------------------------------

    logic macros_taken;

    always_ff @(posedge clk) begin
        if (reset) begin
            bist_read  <= 1'b0;
            bist_write <= 1'b0;
        end else begin
            bist_read  <= marching & ~write_operation;
            bist_write <= marching & write_operation;
        end
        bist_address <= address;
        bist_pattern <= write_operation ? element[0] : ~element[0];
    end

    assign bist_enable = macros_taken;
    assign bist_run    = macros_taken;

    // -------------------------------------------------------------------------
    // Request handling
    // -------------------------------------------------------------------------

    typedef enum logic [2:0] {
        WAIT_LOW,
        IDLE,
        CHECK,
        DRAIN,
        MARCH,
        FINISH,
        ANSWER
    } state_t;

    state_t      state;
    logic [3:0]  count;
    logic        patterns_written;
    logic [12:0] fail;
    logic        done;
    logic        refused;

    assign marching   = state == MARCH;
    assign bist_drain = state == DRAIN;

    // A request still high after a core reset is not taken as new, so the
    // core first waits in WAIT_LOW for the TAP to withdraw it. The request
    // must be seen low for four cycles in a row, longer than the
    // synchronizer takes, so that a request raised just before the reset
    // ended and still inside the synchronizer is also held.
    //
    // The result has no reset, so that a core reset during ANSWER cannot
    // change it while the TAP may still be sampling it. It is cleared when
    // the next request is taken, which the TAP raises only after latching.
    always_ff @(posedge clk) begin
        if (reset) begin
            state            <= WAIT_LOW;
            count            <= 4'd0;
            bist_hold        <= 1'b0;
            patterns_written <= 1'b0;
            macros_taken     <= 1'b0;
            bist_acknowledge <= 1'b0;
        end else begin
            count <= count + 4'd1;

            if (macros_taken)
                fail <= fail | mismatch_seen;

            case (state)
                WAIT_LOW: begin
                    if (request_seen)
                        count <= 4'd0;
                    else if (count == 4'(LOW_CYCLES - 1))
                        state <= IDLE;
                end

                IDLE: begin
                    if (request_seen) begin
                        state   <= CHECK;
                        fail    <= 13'd0;
                        done    <= 1'b0;
                        refused <= 1'b0;
                    end
                end

                CHECK: begin
                    count <= 4'd0;
                    if (!request_seen) begin
                        state <= IDLE;
                    end else if (core_idle) begin
                        state     <= DRAIN;
                        bist_hold <= 1'b1;
                    end else begin
                        state            <= ANSWER;
                        refused          <= 1'b1;
                        bist_acknowledge <= 1'b1;
                    end
                end

                // A cancel here releases the hold, since no macro has been
                // written yet.
                DRAIN: begin
                    if (!request_seen) begin
                        state     <= IDLE;
                        bist_hold <= patterns_written;
                    end else if (count == 4'd15) begin
                        if (core_idle) begin
                            state            <= MARCH;
                            macros_taken     <= 1'b1;
                            patterns_written <= 1'b1;
                        end else begin
                            state            <= ANSWER;
                            bist_hold        <= patterns_written;
                            refused          <= 1'b1;
                            bist_acknowledge <= 1'b1;
                        end
                    end
                end

                MARCH: begin
                    count <= 4'd0;
                    if (!request_seen) begin
                        state        <= IDLE;
                        macros_taken <= 1'b0;
                    end else if (last_operation) begin
                        state <= FINISH;
                    end
                end

                FINISH: begin
                    if (!request_seen) begin
                        state        <= IDLE;
                        macros_taken <= 1'b0;
                    end else if (count == 4'(FINISH_CYCLES - 1)) begin
                        state            <= ANSWER;
                        macros_taken     <= 1'b0;
                        done             <= 1'b1;
                        bist_acknowledge <= 1'b1;
                    end
                end

                ANSWER: begin
                    if (!request_seen) begin
                        state            <= IDLE;
                        bist_acknowledge <= 1'b0;
                    end
                end

                default: begin
                    state <= WAIT_LOW;
                end
            endcase
        end
    end

    assign bist_result = {refused, done, fail};

endmodule
