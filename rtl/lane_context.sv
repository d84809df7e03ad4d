// Probe context store

module lane_context (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    input  logic         disp_valid,
    input  logic [63:0]  disp_key,
    input  logic [63:0]  disp_value,
    input  logic [1:0]   disp_opcode,
    input  logic [13:0]  disp_tag,
    input  logic [23:0]  disp_bucket_a,
    input  logic [23:0]  disp_bucket_b,
    input  logic [5:0]   disp_lock_a,
    input  logic [5:0]   disp_lock_b,

    input  logic         slot_free,
    input  logic         request_idle,
    output logic         issue_start,
    output logic         issue_valid,
    output logic [2:0]   issue_entry,
    output logic [63:0]  issue_key,
    output logic [63:0]  issue_value,
    output logic [13:0]  issue_tag,
    output logic [1:0]   issue_opcode,
    output logic [23:0]  issue_bucket_a,
    output logic [23:0]  issue_bucket_b,
    output logic [5:0]   issue_lock_a,
    output logic [5:0]   issue_lock_b
);

    // Hold the checks for four edges after the first reset edge, since power-up values can look like a released reset
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    localparam int CONTEXTS = 32;

    typedef struct packed {
        logic [1:0]  opcode;
        logic [3:0]  tag_high;
        logic [23:0] bucket_a;
        logic [23:0] bucket_b;
        logic [5:0]  lock_a;
        logic [5:0]  lock_b;
    } context_t;

    logic         arrival_q;
    logic [63:0]  key_q;
    logic [63:0]  value_q;
    logic [9:0]   tag_low_q;
    context_t     arrival_fields_q;

    logic [5:0]   tail_q;
    logic [5:0]   head_q;
    logic         waiting;
    logic [4:0]   payload_address;
    logic [137:0] payload_write;
    logic [137:0] payload_read;

    context_t     fields_q [CONTEXTS];
    context_t     issue_fields_q;
    logic         issue_valid_q;
    logic [2:0]   issue_entry_q;

    // Register the dispatch port
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            arrival_q <= 1'b0;
        end else begin
            arrival_q <= disp_valid;
        end
    end

    always_ff @(posedge clk) begin
        key_q                     <= disp_key;
        value_q                   <= disp_value;
        tag_low_q                 <= disp_tag[9:0];
        arrival_fields_q.opcode   <= disp_opcode;
        arrival_fields_q.tag_high <= disp_tag[13:10];
        arrival_fields_q.bucket_a <= disp_bucket_a;
        arrival_fields_q.bucket_b <= disp_bucket_b;
        arrival_fields_q.lock_a   <= disp_lock_a;
        arrival_fields_q.lock_b   <= disp_lock_b;
    end

    // Allocate at the tail, issue from the head
    assign waiting     = tail_q != head_q;
    assign issue_start = waiting && !arrival_q && slot_free && request_idle;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tail_q <= '0;
            head_q <= '0;
        end else begin
            if (arrival_q) begin
                tail_q <= tail_q + 6'd1;
            end
            if (issue_start) begin
                head_q <= head_q + 6'd1;
            end
        end
    end

    // Keep key, value and low tag in the context macros. A dispatch owns the macros in its cycle because the port
    // cannot be held off, so an issue waits for a cycle without one.
    assign payload_address = arrival_q ? tail_q[4:0] : head_q[4:0];
    assign payload_write   = {tag_low_q, value_q, key_q};

    for (genvar part = 0; part < 3; part++) begin : g_payload
        hpu_sram_32x46 u_payload (
            .clk       (clk),
            .enable    (arrival_q || issue_start),
            .write     (arrival_q),
            .address   (payload_address),
            .write_data(payload_write[46*part +: 46]),
            .read_data (payload_read[46*part +: 46])
        );
    end

    // Keep the remaining fields in flops, one gated row per context
    for (genvar row = 0; row < CONTEXTS; row++) begin : g_row
        logic     row_clock;
        context_t row_q;

        hpu_clock_gate u_gate (
            .clk      (clk),
            .enable   (arrival_q && tail_q[4:0] == 5'(row)),
            .test_mode(test_mode),
            .gated_clk(row_clock)
        );

        always_ff @(posedge row_clock) begin
            row_q <= arrival_fields_q;
        end

        assign fields_q[row] = row_q;
    end

    // Read the head context
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_valid_q <= 1'b0;
        end else begin
            issue_valid_q <= issue_start;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_start) begin
            issue_fields_q <= fields_q[head_q[4:0]];
            issue_entry_q  <= head_q[2:0];
        end
    end

    assign issue_valid    = issue_valid_q;
    assign issue_entry    = issue_entry_q;
    assign issue_key      = payload_read[63:0];
    assign issue_value    = payload_read[127:64];
    assign issue_tag      = {issue_fields_q.tag_high, payload_read[137:128]};
    assign issue_opcode   = issue_fields_q.opcode;
    assign issue_bucket_a = issue_fields_q.bucket_a;
    assign issue_bucket_b = issue_fields_q.bucket_b;
    assign issue_lock_a   = issue_fields_q.lock_a;
    assign issue_lock_b   = issue_fields_q.lock_b;

    // The top holds one credit per context, so a dispatch always finds a free row
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !arrival_q || (tail_q - head_q) != 6'd32);
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !arrival_q || arrival_fields_q.opcode != 2'd3);

endmodule
