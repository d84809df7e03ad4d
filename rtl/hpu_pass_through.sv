// Read-return pass-through

module hpu_pass_through (
    input  logic         clk,
    input  logic         test_mode,
    input  logic         in_valid,
    input  logic [575:0] in_data,
    output logic         out_valid,
    output logic [575:0] out_data
);

    logic         east_valid;
    logic [575:0] east_data;

    // Place this stage at the east edge
    hpu_pass_stage u_stage_east (
        .clk      (clk),
        .test_mode(test_mode),
        .in_valid (in_valid),
        .in_data  (in_data),
        .out_valid(east_valid),
        .out_data (east_data)
    );

    // Place this stage near the north-west corner
    hpu_pass_stage u_stage_west (
        .clk      (clk),
        .test_mode(test_mode),
        .in_valid (east_valid),
        .in_data  (east_data),
        .out_valid(out_valid),
        .out_data (out_data)
    );

endmodule
