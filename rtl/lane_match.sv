// Slot compare

module lane_match (
    input  logic          clk,
    input  logic          rst_n,

    input  logic          stage_valid,
    input  logic          stage_way,
    input  logic [1023:0] stage_data,
    input  logic [63:0]   key,

    output logic          finish_valid,
    output logic [7:0]    a_match,
    output logic [7:0]    a_empty,
    output logic [63:0]   a_value,
    output logic [7:0]    b_match,
    output logic [7:0]    b_empty,
    output logic [63:0]   b_value
);

    logic [7:0]  hit;
    logic [7:0]  hit_below;
    logic [7:0]  first_hit;
    logic [7:0]  empty;
    logic [63:0] hit_value;
    logic        finish_valid_q;
    logic [7:0]  a_match_q;
    logic [7:0]  a_empty_q;
    logic [63:0] a_value_q;
    logic [7:0]  b_match_q;
    logic [7:0]  b_empty_q;
    logic [63:0] b_value_q;

    // Compare every slot. Slot s holds its key in bits [128s+63:128s] and its value above it.
    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            hit[slot]   = stage_data[128*slot +: 64] == key;
            empty[slot] = stage_data[128*slot +: 64] == 64'd0;
        end
    end

    // Keep the lowest hit only, so that value and slot agree when a key is stored twice
    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            hit_below[slot] = (hit & ((8'd1 << slot) - 8'd1)) != 8'd0;
        end
    end

    assign first_hit = hit & ~hit_below;

    // Select the value of the hit
    always_comb begin
        hit_value = 64'd0;
        for (int slot = 0; slot < 8; slot++) begin
            hit_value = hit_value | ({64{first_hit[slot]}} & stage_data[128*slot+64 +: 64]);
        end
    end

    // Register the bucket result by way
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            finish_valid_q <= 1'b0;
        end else begin
            finish_valid_q <= stage_valid && stage_way;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_valid && !stage_way) begin
            a_match_q <= first_hit;
            a_empty_q <= empty;
            a_value_q <= hit_value;
        end
        if (stage_valid && stage_way) begin
            b_match_q <= first_hit;
            b_empty_q <= empty;
            b_value_q <= hit_value;
        end
    end

    assign finish_valid = finish_valid_q;
    assign a_match      = a_match_q;
    assign a_empty      = a_empty_q;
    assign a_value      = a_value_q;
    assign b_match      = b_match_q;
    assign b_empty      = b_empty_q;
    assign b_value      = b_value_q;

endmodule
