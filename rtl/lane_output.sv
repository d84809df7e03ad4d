// Result, hand-off and slot write output

module lane_output (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         issue_start,
    output logic         slot_free,

    input  logic         finish_valid,
    input  logic [2:0]   finish_entry,
    input  logic [2:0]   finish_status,
    input  logic         finish_way,
    input  logic [2:0]   finish_slot,
    input  logic [63:0]  finish_value,
    input  logic [3:0]   finish_occupancy,
    input  logic [1:0]   probe_opcode,
    input  logic [13:0]  probe_tag,

    output logic [2:0]   retire_entry,
    input  logic [63:0]  retire_key,
    input  logic [63:0]  retire_value,
    input  logic [13:0]  retire_tag,
    input  logic [1:0]   retire_opcode,
    input  logic [23:0]  retire_bucket_a,
    input  logic [23:0]  retire_bucket_b,
    input  logic [5:0]   retire_lock_a,
    input  logic [5:0]   retire_lock_b,
    input  logic [2:0]   retire_status,
    input  logic         retire_way,
    input  logic [2:0]   retire_slot,
    input  logic [63:0]  retire_result,
    input  logic [3:0]   retire_occupancy,
    input  logic         retire_handoff,

    output logic         write_valid,
    output logic [25:0]  write_address,
    output logic [127:0] write_data,
    output logic [3:0]   write_strobe,
    input  logic         write_ready,
    input  logic         write_granted,
    output logic         release_valid,

    output logic         rsp_valid,
    output logic [63:0]  rsp_value,
    output logic [13:0]  rsp_tag,
    output logic [2:0]   rsp_status,
    output logic         rsp_way,
    output logic [2:0]   rsp_slot,
    output logic [3:0]   rsp_occupancy,
    input  logic         rsp_credit,

    output logic         hand_valid,
    output logic [63:0]  hand_key,
    output logic [63:0]  hand_value,
    output logic [13:0]  hand_tag,
    output logic [23:0]  hand_bucket_a,
    output logic [23:0]  hand_bucket_b,
    output logic [5:0]   hand_lock_a,
    output logic [5:0]   hand_lock_b,
    input  logic         hand_credit,

    output logic         disp_credit
);

    // Hold the checks for four edges after the first reset edge, since power-up values can look like a released reset
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    localparam logic [1:0] OPCODE_GET    = 2'd0;
    localparam logic [1:0] OPCODE_PUT    = 2'd1;
    localparam logic [1:0] OPCODE_DELETE = 2'd2;

    localparam logic [2:0] STATUS_MISS     = 3'd1;
    localparam logic [2:0] STATUS_UPDATED  = 3'd2;
    localparam logic [2:0] STATUS_INSERTED = 3'd3;
    localparam logic [2:0] STATUS_DELETED  = 3'd4;

    localparam logic [2:0] RSP_CREDITS = 3'd2;
    localparam logic [3:0] ENTRIES     = 4'd8;

    logic        rsp_credit_q;
    logic        hand_credit_q;
    logic [2:0]  rsp_credits_q;
    logic        hand_credits_q;
    logic [3:0]  in_flight_q;
    logic [3:0]  finished_q;
    logic [2:0]  retire_q;

    logic        write_sent_q;
    logic        write_granted_q;

    logic        bypass;
    logic        bypass_release;
    logic        waiting;
    logic        needs_write;
    logic        needs_release;
    logic        write_done;
    logic        output_ready;
    logic        retire;
    logic        rsp_send;
    logic        hand_send;

    logic        rsp_valid_q;
    logic        hand_valid_q;
    logic        disp_credit_q;

    // Register the credit returns
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rsp_credit_q  <= 1'b0;
            hand_credit_q <= 1'b0;
        end else begin
            rsp_credit_q  <= rsp_credit;
            hand_credit_q <= hand_credit;
        end
    end

    // Pass an answer without a slot write straight to the result register when nothing older waits, so that a hit
    // costs no extra cycle. The retire port then points at this same entry, which gives a DELETE miss its lock ids.
    assign bypass_release = probe_opcode == OPCODE_DELETE && finish_status == STATUS_MISS;
    assign bypass         = finish_valid
                         && finished_q == 4'd0
                         && rsp_credits_q != 3'd0
                         && (probe_opcode == OPCODE_GET || bypass_release);

    // Decode the oldest finished entry
    assign waiting       = finished_q != 4'd0;
    assign needs_write   = !retire_handoff
                        && (retire_status == STATUS_UPDATED
                         || retire_status == STATUS_INSERTED
                         || retire_status == STATUS_DELETED);
    assign needs_release = retire_opcode == OPCODE_DELETE && retire_status == STATUS_MISS;
    // Hold a hand-off until every earlier answer has left the response arbiter. The engine can answer BUSY at once,
    // and its answer must not overtake an older GET of the same key still queued there.
    assign output_ready  = retire_handoff ? hand_credits_q && rsp_credits_q == RSP_CREDITS : rsp_credits_q != 3'd0;

    // Send the slot write of the oldest entry and answer it once the arbiter has granted it. Later answers wait
    // behind it, so only the oldest entry ever has a write outstanding and no DELETE miss release meets a grant.
    assign write_valid = waiting && needs_write && !write_sent_q && write_ready;
    assign write_done  = write_granted_q || write_granted;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_sent_q    <= 1'b0;
            write_granted_q <= 1'b0;
        end else if (retire) begin
            write_sent_q    <= 1'b0;
            write_granted_q <= 1'b0;
        end else begin
            if (write_valid) begin
                write_sent_q <= 1'b1;
            end
            if (write_granted) begin
                write_granted_q <= 1'b1;
            end
        end
    end

    // Retire the oldest finished entry once its write is granted and its output has a credit
    assign retire = waiting
                 && output_ready
                 && (!needs_write || write_done);

    assign rsp_send  = bypass || (retire && !retire_handoff);
    assign hand_send = retire && retire_handoff;

    // Build the slot write
    assign write_address = {retire_way ? retire_bucket_b : retire_bucket_a, retire_slot[2:1]};
    assign write_data    = retire_opcode == OPCODE_PUT ? {retire_value, retire_key} : 128'd0;
    assign write_strobe  = retire_slot[0] ? 4'b1100 : 4'b0011;
    assign release_valid = (retire && needs_release) || (bypass && bypass_release);

    // Track entries and credits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_flight_q    <= 4'd0;
            finished_q     <= 4'd0;
            retire_q       <= 3'd0;
            rsp_credits_q  <= RSP_CREDITS;
            hand_credits_q <= 1'b1;
        end else begin
            in_flight_q    <= in_flight_q + {3'd0, issue_start} - {3'd0, bypass || retire};
            finished_q     <= finished_q + {3'd0, finish_valid && !bypass} - {3'd0, retire};
            retire_q       <= retire_q + {2'd0, bypass || retire};
            rsp_credits_q  <= rsp_credits_q - {2'd0, rsp_send} + {2'd0, rsp_credit_q};
            hand_credits_q <= hand_credits_q ^ hand_send ^ hand_credit_q;
        end
    end

    assign slot_free    = in_flight_q != ENTRIES;
    assign retire_entry = retire_q;

    // Drive the result port
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid_q   <= 1'b0;
            hand_valid_q  <= 1'b0;
            disp_credit_q <= 1'b0;
        end else begin
            rsp_valid_q   <= rsp_send;
            hand_valid_q  <= hand_send;
            disp_credit_q <= bypass || retire;
        end
    end

    always_ff @(posedge clk) begin
        if (bypass) begin
            rsp_value     <= finish_value;
            rsp_tag       <= probe_tag;
            rsp_status    <= finish_status;
            rsp_way       <= finish_way;
            rsp_slot      <= finish_slot;
            rsp_occupancy <= finish_occupancy;
        end else if (rsp_send) begin
            rsp_value     <= retire_result;
            rsp_tag       <= retire_tag;
            rsp_status    <= retire_status;
            rsp_way       <= retire_way;
            rsp_slot      <= retire_slot;
            rsp_occupancy <= retire_occupancy;
        end
    end

    // Drive the hand-off port
    always_ff @(posedge clk) begin
        if (hand_send) begin
            hand_key      <= retire_key;
            hand_value    <= retire_value;
            hand_tag      <= retire_tag;
            hand_bucket_a <= retire_bucket_a;
            hand_bucket_b <= retire_bucket_b;
            hand_lock_a   <= retire_lock_a;
            hand_lock_b   <= retire_lock_b;
        end
    end

    assign rsp_valid   = rsp_valid_q;
    assign hand_valid  = hand_valid_q;
    assign disp_credit = disp_credit_q;

    // Entries finish and retire in issue order, and every finished bucket pair belongs to an issued entry
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) finished_q <= in_flight_q && in_flight_q <= ENTRIES);
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !finish_valid || finished_q < in_flight_q);
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !finish_valid || finished_q != 4'd0 || finish_entry == retire_q);
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !rsp_credit_q || rsp_credits_q != RSP_CREDITS);
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !hand_credit_q || !hand_credits_q);

    // A write grant arrives only for the sent write of the oldest entry, and never twice
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !write_granted || (waiting && write_sent_q && !write_granted_q));
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !(retire && needs_write && !write_sent_q));

endmodule
