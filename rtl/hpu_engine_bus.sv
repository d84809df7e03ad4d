// Engine memory bus

module hpu_engine_bus (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_mode,

    input  logic              engine_req_valid,
    input  logic [1:0]        engine_req_rank,
    output logic [3:0]        rank_req_valid,

    input  logic [3:0]        rank_rd_valid,
    input  logic [3:0][255:0] rank_rd_data,
    output logic              engine_rd_valid,
    output logic [255:0]      engine_rd_data
);

    logic         any_valid;
    logic [255:0] merged;
    logic         data_clock;

    // Steer each request to the arbiter of its rank
    for (genvar rank = 0; rank < 4; rank++) begin : gen_rank
        assign rank_req_valid[rank] = engine_req_valid && engine_req_rank == 2'(rank);
    end

    // Merge the read returns, which are zero while not valid and never overlap
    assign any_valid = |rank_rd_valid;
    assign merged    = rank_rd_data[0] | rank_rd_data[1] | rank_rd_data[2] | rank_rd_data[3];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            engine_rd_valid <= 1'b0;
        end else begin
            engine_rd_valid <= any_valid;
        end
    end

    hpu_clock_gate u_gate (
        .clk      (clk),
        .enable   (any_valid),
        .test_mode(test_mode),
        .gated_clk(data_clock)
    );

    always_ff @(posedge data_clock) begin
        engine_rd_data <= merged;
    end

    assert property (@(posedge clk) disable iff (!rst_n) (rank_rd_valid & (rank_rd_valid - 4'd1)) == 4'd0)
        else $error("engine read beats from two ranks in one cycle");

endmodule
