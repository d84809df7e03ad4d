// Hand-off merge

module hpu_handoff_merge (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_mode,

    input  logic [3:0]        lane_valid,
    input  logic [3:0][201:0] lane_data,
    output logic [3:0]        lane_credit,

    output logic              out_valid,
    output logic [201:0]      out_data,
    output logic [1:0]        out_rank,
    input  logic              out_credit,

    output logic              empty
);

    localparam logic [1:0] ENGINE_CREDITS = 2'd2;

    logic [3:0]   full_q;
    logic [201:0] held_q [4];
    logic [3:0]   grant;
    logic         send;

    // Hold one hand-off per lane
    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
        logic held_clock;

        hpu_clock_gate u_gate (
            .clk      (clk),
            .enable   (lane_valid[lane]),
            .test_mode(test_mode),
            .gated_clk(held_clock)
        );

        logic [201:0] stored_q;

        always_ff @(posedge held_clock) begin
            stored_q <= lane_data[lane];
        end

        assign held_q[lane] = stored_q;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                full_q[lane] <= 1'b0;
            end else if (lane_valid[lane]) begin
                full_q[lane] <= 1'b1;
            end else if (send && grant[lane]) begin
                full_q[lane] <= 1'b0;
            end
        end

        assert property (@(posedge clk) disable iff (!rst_n) !(lane_valid[lane]) || (!full_q[lane]))
            else $error("hand-off arrived without a credit");
    end

    // Pick a lane round robin while the engine has room
    logic [1:0] credit_q;
    logic       credit_in_q;
    logic [2:0] last_q;
    logic [3:0] after_last;
    logic [3:0] late_full;

    assign after_last = {|last_q[2:0], |last_q[1:0], last_q[0], 1'b0};
    assign late_full  = full_q & after_last;

    always_comb begin
        logic seen;
        grant = '0;
        seen  = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
            if (late_full[lane] && !seen) begin
                grant[lane] = 1'b1;
                seen        = 1'b1;
            end
        end
        for (int lane = 0; lane < 4; lane++) begin
            if (full_q[lane] && !seen) begin
                grant[lane] = 1'b1;
                seen        = 1'b1;
            end
        end
    end

    assign send = full_q != '0 && credit_q != 2'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_q    <= ENGINE_CREDITS;
            credit_in_q <= 1'b0;
            last_q      <= 3'b000;
            lane_credit <= '0;
        end else begin
            credit_in_q <= out_credit;
            credit_q    <= credit_q + 2'(credit_in_q) - 2'(send);
            if (send) begin
                last_q <= grant[2:0];
            end
            lane_credit <= send ? grant : '0;
        end
    end

    // Drive the engine from the held entries
    always_comb begin
        out_data = '0;
        for (int lane = 0; lane < 4; lane++) begin
            out_data = out_data | (grant[lane] ? held_q[lane] : 202'd0);
        end
    end

    assign out_valid = send;
    assign out_rank  = {grant[3] | grant[2], grant[3] | grant[1]};
    assign empty     = full_q == '0 && credit_q == ENGINE_CREDITS;

    assert property (@(posedge clk) disable iff (!rst_n) !(credit_in_q) || (credit_q != ENGINE_CREDITS || send))
        else $error("engine returned more hand-off credits than it was given");

endmodule
