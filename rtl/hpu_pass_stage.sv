// Pass-through register stage

module hpu_pass_stage (
    input  logic         clk,
    input  logic         test_mode,
    input  logic         in_valid,
    input  logic [575:0] in_data,
    output logic         out_valid,
    output logic [575:0] out_data
);

    logic         data_clk;
    logic         valid_q;
    logic [575:0] data_q;

    // Clock the data flops only for a valid beat
    hpu_clock_gate u_data_gate (
        .clk      (clk),
        .enable   (in_valid),
        .test_mode(test_mode),
        .gated_clk(data_clk)
    );

    // Leave both registers without reset, because the bus has no ready and must keep moving through a core reset
    always_ff @(posedge clk) begin
        valid_q <= in_valid;
    end

    always_ff @(posedge data_clk) begin
        data_q <= in_data;
    end

    assign out_valid = valid_q;
    assign out_data  = data_q;

endmodule
