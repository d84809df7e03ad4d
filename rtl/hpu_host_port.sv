// Host request and response port

module hpu_host_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    input  logic         host_req_valid,
    output logic         host_req_ready,
    input  logic [143:0] host_req_data,
    output logic         host_rsp_valid,
    input  logic         host_rsp_ready,
    output logic [95:0]  host_rsp_data,

    input  logic         enable,
    input  logic         engine_idle,
    input  logic         stale_drain,

    output logic         req_valid,
    output logic [143:0] req_data,
    input  logic         req_ready,

    input  logic         rsp_valid,
    input  logic [95:0]  rsp_data,
    output logic         rsp_ready,

    output logic         recovering,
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

    logic         head_valid_q;
    logic         spare_valid_q;
    logic [143:0] spare_q;
    logic         push;
    logic         head_load;
    logic         spare_load;
    logic         spare_valid_d;

    // Hold off new requests after a core reset until the engine and the rank arbiters have recovered
    logic engine_idle_q;
    logic stale_drain_q;

    always_ff @(posedge clk) begin
        if (!local_rst_n) begin
            engine_idle_q <= 1'b0;
            stale_drain_q <= 1'b1;
            recovering    <= 1'b1;
        end else begin
            engine_idle_q <= engine_idle;
            stale_drain_q <= stale_drain;
            if (engine_idle_q && !stale_drain_q) begin
                recovering <= 1'b0;
            end
        end
    end

    // Take a request into the head, or into the spare when the head stays
    assign push       = host_req_valid & host_req_ready;
    assign head_load  = !head_valid_q | req_ready;
    assign spare_load = push & !(head_load & !spare_valid_q);

    always_comb begin
        spare_valid_d = spare_valid_q;
        if (head_load) begin
            spare_valid_d = 1'b0;
        end
        if (spare_load) begin
            spare_valid_d = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!local_rst_n) begin
            head_valid_q   <= 1'b0;
            spare_valid_q  <= 1'b0;
            host_req_ready <= 1'b0;
        end else begin
            if (head_load) begin
                head_valid_q <= spare_valid_q | push;
            end
            spare_valid_q  <= spare_valid_d;
            host_req_ready <= enable & !recovering & !spare_valid_d;
        end
    end

    logic head_clock;
    logic spare_clock;

    hpu_clock_gate u_head_gate (
        .clk      (clk),
        .enable   (head_load),
        .test_mode(test_mode),
        .gated_clk(head_clock)
    );

    hpu_clock_gate u_spare_gate (
        .clk      (clk),
        .enable   (spare_load),
        .test_mode(test_mode),
        .gated_clk(spare_clock)
    );

    always_ff @(posedge head_clock) begin
        req_data <= spare_valid_q ? spare_q : host_req_data;
    end

    always_ff @(posedge spare_clock) begin
        spare_q <= host_req_data;
    end

    assign req_valid = head_valid_q;

    // Hold each response at the port until the host takes it
    logic rsp_clock;

    assign rsp_ready = !host_rsp_valid | host_rsp_ready;

    always_ff @(posedge clk) begin
        if (!local_rst_n) begin
            host_rsp_valid <= 1'b0;
        end else if (rsp_ready) begin
            host_rsp_valid <= rsp_valid;
        end
    end

    hpu_clock_gate u_rsp_gate (
        .clk      (clk),
        .enable   (rsp_ready),
        .test_mode(test_mode),
        .gated_clk(rsp_clock)
    );

    always_ff @(posedge rsp_clock) begin
        host_rsp_data <= rsp_data;
    end

    assign empty = !head_valid_q && !spare_valid_q && !host_rsp_valid;

    // Check the skid never overflows
    assert property (@(posedge clk) disable iff (!local_rst_n || !$past(checks_armed, 4)) !(push && spare_valid_q) || (head_load))
        else $error("host request taken with the skid full");

endmodule
