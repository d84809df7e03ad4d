// Memory request port

module engine_request_port (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         issue,
    input  logic [1:0]   issue_rank,
    input  logic         issue_write,
    input  logic [23:0]  issue_bucket,
    input  logic [2:0]   issue_slot,
    input  logic [127:0] issue_pair,
    output logic [3:0]   credit_ready,
    output logic [3:0]   credit_home,

    output logic         mem_req_valid,
    output logic [1:0]   mem_req_rank,
    output logic         mem_req_write,
    output logic [25:0]  mem_req_addr,
    output logic [127:0] mem_req_wdata,
    output logic [3:0]   mem_req_wstrb,
    input  logic [3:0]   mem_req_credit
);

    // Hold the checks for four edges after the first reset edge, since power-up values can look like a released reset
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    logic [3:0] credit_return;
    logic [1:0] credit_count [4];

    // Capture the credit pulses
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_return <= 4'd0;
        end else begin
            credit_return <= mem_req_credit;
        end
    end

    // Track one credit a rank, the depth of each arbiter's engine queue
    localparam logic [1:0] RANK_CREDITS = 2'd1;

    for (genvar rank = 0; rank < 4; rank++) begin : g_rank
        logic spend;

        assign spend = issue && issue_rank == 2'(rank);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                credit_count[rank] <= RANK_CREDITS;
            end else if (spend && !credit_return[rank]) begin
                credit_count[rank] <= credit_count[rank] - 2'd1;
            end else if (credit_return[rank] && !spend) begin
                credit_count[rank] <= credit_count[rank] + 2'd1;
            end
        end

        assign credit_ready[rank] = credit_count[rank] != 2'd0;
        assign credit_home[rank]  = credit_count[rank] == RANK_CREDITS;

        assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !spend || credit_ready[rank]);
        assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !credit_return[rank] || credit_count[rank] != RANK_CREDITS);
    end

    // Register the request
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mem_req_valid <= 1'b0;
        end else begin
            mem_req_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            mem_req_rank  <= issue_rank;
            mem_req_write <= issue_write;
            mem_req_addr  <= {issue_bucket, issue_slot[2:1]};
            mem_req_wstrb <= issue_write ? (issue_slot[0] ? 4'b1100 : 4'b0011) : 4'b0000;
        end
    end

    always_ff @(posedge clk) begin
        if (issue && issue_write) begin
            mem_req_wdata <= issue_pair;
        end
    end

endmodule
