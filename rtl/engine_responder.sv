// Chain responses and lock release

module engine_responder (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [15:0]  want_respond,
    input  logic [3:0]   credit_home,
    input  logic [13:0]  chain_tag [16],
    input  logic [1:0]   chain_rank [16],
    input  logic [4:0]   chain_kicks [16],
    input  logic [2:0]   chain_slot [16],
    input  logic [1:0]   chain_outcome [16],
    input  logic [47:0]  chain_mask [16],

    output logic         rsp_valid,
    output logic [13:0]  rsp_tag,
    output logic [2:0]   rsp_status,
    output logic [1:0]   rsp_rank,
    output logic [2:0]   rsp_slot,
    output logic [4:0]   rsp_kicks,
    input  logic         rsp_credit,

    output logic         lock_release_valid,
    output logic [47:0]  lock_release_mask,

    output logic         answer_sent,
    output logic [3:0]   sent_index,
    output logic         release_chain,
    output logic [3:0]   release_index
);

    // Hold the checks for four edges after the first reset edge, since power-up values can look like a released reset
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    localparam logic [1:0] OUTCOME_INSERTED = 2'd0;
    localparam logic [1:0] OUTCOME_FULL     = 2'd1;

    localparam logic [2:0] STATUS_INSERTED = 3'd3;
    localparam logic [2:0] STATUS_FULL     = 3'd5;
    localparam logic [2:0] STATUS_BUSY     = 3'd6;

    logic [15:0] ready;
    logic       credit_return;
    logic [1:0] credit_count;
    logic       pick_found;
    logic [3:0] pick_index;
    logic       start;
    logic [1:0] outcome;
    logic [4:0] kicks;

    // Answer a chain only when every engine request to its rank has been granted. The arbiter serves
    // the lane first, so a lane request on a released bucket could otherwise pass the chain's last write.
    for (genvar chain = 0; chain < 16; chain++) begin : g_ready
        assign ready[chain] = want_respond[chain] && credit_home[chain_rank[chain]];
    end

    engine_first_set u_pick (
        .request(ready),
        .found  (pick_found),
        .index  (pick_index)
    );

    // Answer one chain at a time, and only with every response credit home, so that the next credit to return
    // belongs to this answer
    logic waiting_q;

    assign start   = pick_found && credit_count == 2'd2 && !waiting_q;
    assign outcome = chain_outcome[pick_index];
    assign kicks   = chain_kicks[pick_index];

    // Capture the credit pulse
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_return <= 1'b0;
        end else begin
            credit_return <= rsp_credit;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_count <= 2'd2;
        end else if (start && !credit_return) begin
            credit_count <= credit_count - 2'd1;
        end else if (credit_return && !start) begin
            credit_count <= credit_count + 2'd1;
        end
    end

    // Send the response
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
        end else begin
            rsp_valid <= start;
        end
    end

    // Engine answers report slot 0 unless the pair went straight into bucket A
    always_ff @(posedge clk) begin
        if (start) begin
            rsp_tag    <= chain_tag[pick_index];
            rsp_rank   <= chain_rank[pick_index];
            rsp_kicks  <= kicks;
            rsp_slot   <= (kicks == 5'd0) ? chain_slot[pick_index] : 3'd0;
            rsp_status <= (outcome == OUTCOME_INSERTED) ? STATUS_INSERTED : (outcome == OUTCOME_FULL) ? STATUS_FULL : STATUS_BUSY;
        end
    end

    // Mark the chain answered
    assign answer_sent = start;
    assign sent_index  = pick_index;

    // Release the entries once the response has left the engine queue of the response arbiter. Released any
    // earlier, a later GET of the same key could pass this answer while the host port stalls.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            waiting_q <= 1'b0;
        end else if (start) begin
            waiting_q <= 1'b1;
        end else if (credit_return) begin
            waiting_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_chain <= 1'b0;
        end else begin
            release_chain <= waiting_q && credit_return;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            release_index <= pick_index;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lock_release_valid <= 1'b0;
        end else begin
            lock_release_valid <= release_chain;
        end
    end

    always_ff @(posedge clk) begin
        if (release_chain) begin
            lock_release_mask <= chain_mask[release_index];
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !credit_return || credit_count != 2'd2);

endmodule
