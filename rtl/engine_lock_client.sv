// Chain lock requests

module engine_lock_client (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [15:0]  want_lock,
    input  logic [1:0]   chain_rank [16],
    input  logic [23:0]  chain_bucket [16],

    output logic         lock_req_valid,
    output logic [1:0]   lock_req_rank,
    output logic [23:0]  lock_req_bucket,
    input  logic         lock_rsp_valid,
    input  logic         lock_rsp_granted,
    input  logic [5:0]   lock_rsp_id,

    output logic         answer,
    output logic [3:0]   answer_index,
    output logic         answer_granted,
    output logic [5:0]   answer_id
);

    // Hold the checks for four edges after the first reset edge, since power-up values can look like a released reset
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    logic       pick_found;
    logic [3:0] pick_index;
    logic       pending;
    logic       start;

    engine_first_set u_pick (
        .request(want_lock),
        .found  (pick_found),
        .index  (pick_index)
    );

    assign start = !pending && pick_found;

    // Capture the answer
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            answer <= 1'b0;
        end else begin
            answer <= lock_rsp_valid;
        end
    end

    always_ff @(posedge clk) begin
        answer_granted <= lock_rsp_granted;
        answer_id      <= lock_rsp_id;
    end

    // Keep one request outstanding
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else if (start) begin
            pending <= 1'b1;
        end else if (answer) begin
            pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            answer_index <= pick_index;
        end
    end

    // Send the request
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lock_req_valid <= 1'b0;
        end else begin
            lock_req_valid <= start;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            lock_req_rank   <= chain_rank[pick_index];
            lock_req_bucket <= chain_bucket[pick_index];
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !answer || pending);

endmodule
