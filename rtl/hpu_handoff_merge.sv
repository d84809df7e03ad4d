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

    // Hold the reset synchronizer's last stage in the unit, so that the reset's fan-out stays local
    // The unit is given the stage before, so it still leaves reset on the synchronizer's edge. Every unit keeps a
    // copy of its own, because synthesis would otherwise merge the copies into one flop that drives the whole die.
    logic local_rst_n;

    (* keep *)
    always_ff @(posedge clk) begin
        local_rst_n <= rst_n;
    end

    // Hold the checks for four edges after the first reset edge, since power-up values can look like a released reset
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!local_rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    localparam logic [1:0] ENGINE_CREDITS = 2'd2;

    // Note which lanes hold a hand-off. A lane loads its hand-off port only when it sends, and it sends again only
    // after its single credit is back, so the port itself holds the data until the merge forwards it.
    logic [3:0] pending_q;
    logic [3:0] grant;
    logic       send;

    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
        always_ff @(posedge clk) begin
            if (!local_rst_n) begin
                pending_q[lane] <= 1'b0;
            end else if (lane_valid[lane]) begin
                pending_q[lane] <= 1'b1;
            end else if (grant[lane]) begin
                pending_q[lane] <= 1'b0;
            end
        end

        assert property (@(posedge clk) disable iff (!local_rst_n || !$past(checks_armed, 4)) !(lane_valid[lane]) || (!pending_q[lane]))
            else $error("hand-off arrived without a credit");
        assert property (@(posedge clk) disable iff (!local_rst_n || !$past(checks_armed, 4)) !(pending_q[lane]) || ($stable(lane_data[lane])))
            else $error("lane changed its hand-off port before the merge took it");
    end

    // Pick a lane round robin while the engine has room
    logic [1:0] credit_q;
    logic       credit_in_q;
    logic [2:0] last_q;
    logic [3:0] after_last;
    logic [3:0] late_pending;
    logic [3:0] pick;

    assign after_last   = {|last_q[2:0], |last_q[1:0], last_q[0], 1'b0};
    assign late_pending = pending_q & after_last;

    always_comb begin
        logic seen;
        pick = '0;
        seen = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
            if (late_pending[lane] && !seen) begin
                pick[lane] = 1'b1;
                seen       = 1'b1;
            end
        end
        for (int lane = 0; lane < 4; lane++) begin
            if (pending_q[lane] && !seen) begin
                pick[lane] = 1'b1;
                seen       = 1'b1;
            end
        end
    end

    assign send  = pending_q != '0 && credit_q != 2'd0;
    assign grant = send ? pick : '0;

    always_ff @(posedge clk) begin
        if (!local_rst_n) begin
            credit_q    <= ENGINE_CREDITS;
            credit_in_q <= 1'b0;
            last_q      <= 3'b000;
            lane_credit <= '0;
            out_valid   <= 1'b0;
        end else begin
            credit_in_q <= out_credit;
            credit_q    <= credit_q + 2'(credit_in_q) - 2'(send);
            if (send) begin
                last_q <= pick[2:0];
            end
            lane_credit <= grant;
            out_valid   <= send;
        end
    end

    // Capture the granted lane's port into the engine's input register
    logic [201:0] selected;
    logic         out_clock;

    always_comb begin
        selected = '0;
        for (int lane = 0; lane < 4; lane++) begin
            selected = selected | (pick[lane] ? lane_data[lane] : 202'd0);
        end
    end

    hpu_clock_gate u_out_gate (
        .clk      (clk),
        .enable   (send),
        .test_mode(test_mode),
        .gated_clk(out_clock)
    );

    always_ff @(posedge out_clock) begin
        out_data <= selected;
        out_rank <= {pick[3] | pick[2], pick[3] | pick[1]};
    end

    assign empty = pending_q == '0 && credit_q == ENGINE_CREDITS;

    assert property (@(posedge clk) disable iff (!local_rst_n || !$past(checks_armed, 4)) !(credit_in_q) || (credit_q != ENGINE_CREDITS || send))
        else $error("engine returned more hand-off credits than it was given");

endmodule
