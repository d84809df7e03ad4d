// Two scan flops, one behind a clock gate

module gated_shift (
    input  wire clk,
    input  wire test_mode,
    input  wire enable,
    input  wire scan_en,
    input  wire scan_in,
    input  wire data,
    output wire scan_out
);

    wire gated_clk;
    wire gated_qn;

    ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(test_mode), .GCLK(gated_clk));
    SDFHx1_ASAP7_75t_R u_gated (.CLK(gated_clk), .D(data), .SE(scan_en), .SI(scan_in), .QN(gated_qn));
    SDFHx1_ASAP7_75t_R u_free (.CLK(clk), .D(gated_qn), .SE(scan_en), .SI(gated_qn), .QN(scan_out));

endmodule
