// Dispatch credits and bus

module hpu_dispatch (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    input  logic         disp_load,
    input  logic         disp_push,
    input  logic [1:0]   disp_lane,
    input  logic [203:0] disp_data,
    output logic [3:0]   lane_room,

    output logic [3:0]   lane_valid,
    output logic [203:0] near_data,
    output logic [203:0] far_data,
    input  logic [3:0]   lane_credit,

    output logic         empty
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

    localparam logic [5:0] LANE_CONTEXTS = 6'd32;

    // Count the free contexts of every lane
    logic [3:0] push;
    logic [3:0] lane_home;

    for (genvar lane = 0; lane < 4; lane++) begin : gen_credit
        logic [5:0] credit_q;
        logic       room_q;
        logic [5:0] credit_kept;

        assign push[lane]  = disp_push && disp_lane == 2'(lane);
        assign credit_kept = credit_q + 6'(lane_credit[lane]);

        // Form the count and the room flag for both outcomes, so that the late push only picks one
        always_ff @(posedge clk) begin
            if (!local_rst_n) begin
                credit_q <= LANE_CONTEXTS;
                room_q   <= 1'b1;
            end else begin
                credit_q <= push[lane] ? credit_kept - 6'd1 : credit_kept;
                room_q   <= push[lane] ? credit_kept != 6'd1 : credit_kept != 6'd0;
            end
        end

        assign lane_room[lane] = room_q;
        assign lane_home[lane] = credit_q == LANE_CONTEXTS;

        assert property (@(posedge clk) disable iff (!local_rst_n || !$past(checks_armed, 4)) !push[lane] || credit_q != 6'd0)
            else $error("dispatch to a lane without a free context");
        assert property (@(posedge clk) disable iff (!local_rst_n || !$past(checks_armed, 4)) !lane_credit[lane] || credit_q != LANE_CONTEXTS || push[lane])
            else $error("lane returned more context credits than it was given");
    end

    // Load the west bus register with every candidate, and mark it valid only once the lock stage commits
    logic [3:0] near_valid_q;
    logic       near_clock;

    always_ff @(posedge clk) begin
        if (!local_rst_n) begin
            near_valid_q <= '0;
        end else begin
            near_valid_q <= push;
        end
    end

    hpu_clock_gate u_near_gate (
        .clk      (clk),
        .enable   (disp_load),
        .test_mode(test_mode),
        .gated_clk(near_clock)
    );

    always_ff @(posedge near_clock) begin
        near_data <= disp_data;
    end

    // Repeat the bus by the engine for lanes 2 and 3
    logic [3:2] far_valid_q;
    logic       far_clock;

    always_ff @(posedge clk) begin
        if (!local_rst_n) begin
            far_valid_q <= '0;
        end else begin
            far_valid_q <= near_valid_q[3:2];
        end
    end

    hpu_clock_gate u_far_gate (
        .clk      (clk),
        .enable   (near_valid_q[2] | near_valid_q[3]),
        .test_mode(test_mode),
        .gated_clk(far_clock)
    );

    always_ff @(posedge far_clock) begin
        far_data <= near_data;
    end

    assign lane_valid = {far_valid_q, near_valid_q[1:0]};
    assign empty      = &lane_home;

    assert property (@(posedge clk) disable iff (!local_rst_n || !$past(checks_armed, 4)) !disp_push || disp_load)
        else $error("dispatch committed without loading the bus");

endmodule
