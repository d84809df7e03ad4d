// Hand-off queue

module engine_handoff_queue (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         hand_valid,
    input  logic [63:0]  hand_key,
    input  logic [63:0]  hand_value,
    input  logic [13:0]  hand_tag,
    input  logic [1:0]   hand_rank,
    input  logic [23:0]  hand_bucket_a,
    input  logic [5:0]   hand_lock_a,
    input  logic [5:0]   hand_lock_b,
    output logic         hand_credit,

    output logic         head_valid,
    output logic [127:0] head_pair,
    output logic [13:0]  head_tag,
    output logic [1:0]   head_rank,
    output logic [23:0]  head_bucket,
    output logic [5:0]   head_lock_a,
    output logic [5:0]   head_lock_b,
    input  logic         pop,
    output logic         empty
);

    // Hold the checks for four edges after the first reset edge, since power-up values can look like a released reset
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    logic         input_valid;
    logic [127:0] input_pair;
    logic [13:0]  input_tag;
    logic [1:0]   input_rank;
    logic [23:0]  input_bucket;
    logic [5:0]   input_lock_a;
    logic [5:0]   input_lock_b;
    logic         input_hold;
    logic         head_load;

    // Keep the input register while the head is taken, so it serves as the second entry
    assign input_hold = input_valid && head_valid && !pop;
    assign head_load  = !head_valid || pop;

    // Capture the port
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else if (!input_hold) begin
            input_valid <= hand_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (!input_hold) begin
            input_pair   <= {hand_value, hand_key};
            input_tag    <= hand_tag;
            input_rank   <= hand_rank;
            input_bucket <= hand_bucket_a;
            input_lock_a <= hand_lock_a;
            input_lock_b <= hand_lock_b;
        end
    end

    // Move to the head
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else if (head_load) begin
            head_valid <= input_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (head_load) begin
            head_pair   <= input_pair;
            head_tag    <= input_tag;
            head_rank   <= input_rank;
            head_bucket <= input_bucket;
            head_lock_a <= input_lock_a;
            head_lock_b <= input_lock_b;
        end
    end

    assign empty = !input_valid && !head_valid;

    // Return a credit per entry taken
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hand_credit <= 1'b0;
        end else begin
            hand_credit <= pop;
        end
    end

    // Two credits never fill more than the two entries
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !(input_hold && hand_valid));
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !pop || head_valid);

endmodule
