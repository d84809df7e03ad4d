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

    localparam int INDEX_BITS = $clog2(DEPTH);
    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    logic [WIDTH-1:0]      entry_q [DEPTH];
    logic [INDEX_BITS-1:0] write_index_q;
    logic [INDEX_BITS-1:0] read_index_q;
    logic [COUNT_BITS-1:0] count_q;
    logic                  stored_q;
    logic [DEPTH-1:0]      head_select_q;
    logic                  push;
    logic                  pop;

    // Offer the arriving entry directly when nothing is stored. The stored flag and the one-hot head select are
    // flops, so that the head is an AND-OR of flops.
    always_comb begin
        head_data = stored_q ? '0 : in_data;
        for (int entry = 0; entry < DEPTH; entry++) begin
            head_data = head_data | (head_select_q[entry] ? entry_q[entry] : '0);
        end
    end

    assign head_valid = stored_q | in_valid;
    assign pop        = take & stored_q;
    assign push       = in_valid & (stored_q | !take);

    // Write every arrival at the tail, which is free because the sender holds a credit for it
    for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
        logic entry_clock;

        hpu_clock_gate u_gate (
            .clk      (clk),
            .enable   (in_valid & (write_index_q == INDEX_BITS'(entry))),
            .test_mode(test_mode),
            .gated_clk(entry_clock)
        );

        logic [WIDTH-1:0] stored_entry_q;

        always_ff @(posedge entry_clock) begin
            stored_entry_q <= in_data;
        end

        assign entry_q[entry] = stored_entry_q;
    end

    // Advance the pointers and the count, and form the next head select
    logic [INDEX_BITS-1:0] read_index_d;
    logic [COUNT_BITS-1:0] count_d;

    assign read_index_d = read_index_q + INDEX_BITS'(pop);
    assign count_d      = count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_index_q <= '0;
            read_index_q  <= '0;
            count_q       <= '0;
            stored_q      <= 1'b0;
            head_select_q <= '0;
            credit        <= 1'b0;
        end else begin
            if (push) begin
                write_index_q <= write_index_q + 1'b1;
            end
            read_index_q  <= read_index_d;
            count_q       <= count_d;
            stored_q      <= count_d != '0;
            head_select_q <= count_d != '0 ? DEPTH'(1) << read_index_d : '0;
            credit        <= take;
        end
    end

    assign empty = !stored_q;

    // Check the sender kept to its credits
    assert property (@(posedge clk) disable iff (!rst_n) !(in_valid) || (count_q != COUNT_BITS'(DEPTH)))
        else $error("response queue overflow");
    assert property (@(posedge clk) disable iff (!rst_n) !(take) || (head_valid))
        else $error("response queue taken while empty");

endmodule
