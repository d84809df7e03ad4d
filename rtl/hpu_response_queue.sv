// Credit queue with bypass

module hpu_response_queue #(
    parameter int WIDTH = 89,
    parameter int DEPTH = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,

    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,

    output logic             head_valid,
    output logic [WIDTH-1:0] head_data,
    input  logic             take,
    output logic             credit,
    output logic             empty
);

    // Hold the checks for four edges after the first reset edge, since power-up values can look like a released reset
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    localparam int INDEX_BITS = $clog2(DEPTH);
    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    logic [WIDTH-1:0]      entry_q [DEPTH];
    logic [INDEX_BITS-1:0] write_index_q;
    logic [INDEX_BITS-1:0] read_index_q;
    logic [COUNT_BITS-1:0] count_q;
    logic                  stored;
    logic                  push;
    logic                  pop;

    // Offer the arriving entry directly when nothing is stored
    assign stored     = count_q != '0;
    assign head_valid = stored | in_valid;
    assign head_data  = stored ? entry_q[read_index_q] : in_data;
    assign pop        = take & stored;
    assign push       = in_valid & (stored | !take);

    // Write every arrival at the tail, which is free because the sender holds a credit for it
    for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
        logic entry_clock;

        hpu_clock_gate u_gate (
            .clk      (clk),
            .enable   (in_valid & (write_index_q == INDEX_BITS'(entry))),
            .test_mode(test_mode),
            .gated_clk(entry_clock)
        );

        logic [WIDTH-1:0] stored_q;

        always_ff @(posedge entry_clock) begin
            stored_q <= in_data;
        end

        assign entry_q[entry] = stored_q;
    end

    // Form the next count for both outcomes, so that the late take only picks one
    logic [COUNT_BITS-1:0] count_kept;
    logic [COUNT_BITS-1:0] count_taken;

    assign count_kept  = count_q + COUNT_BITS'(in_valid);
    assign count_taken = stored ? count_kept - 1'b1 : count_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_index_q <= '0;
            read_index_q  <= '0;
            count_q       <= '0;
            credit        <= 1'b0;
        end else begin
            if (push) begin
                write_index_q <= write_index_q + 1'b1;
            end
            if (pop) begin
                read_index_q <= read_index_q + 1'b1;
            end
            count_q <= take ? count_taken : count_kept;
            credit  <= take;
        end
    end

    assign empty = !stored;

    // Check the sender kept to its credits
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !(in_valid) || (count_q != COUNT_BITS'(DEPTH)))
        else $error("response queue overflow");
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !(take) || (head_valid))
        else $error("response queue taken while empty");

endmodule
