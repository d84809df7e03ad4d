// Credit FIFO

module hpu_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_data
);

    // Hold the checks for four edges after the first reset edge, since power-up values can look like a released reset
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
    localparam int COUNT_BITS = $clog2(DEPTH + 1);
    localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);

    logic [WIDTH-1:0]      entry_q [DEPTH];
    logic [INDEX_BITS-1:0] write_index_q;
    logic [INDEX_BITS-1:0] read_index_q;
    logic [COUNT_BITS-1:0] count_q;

    // Write each entry through its own clock gate
    for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
        logic             entry_clock;
        logic [WIDTH-1:0] stored_q;

        hpu_clock_gate u_gate (
            .clk      (clk),
            .enable   (push && write_index_q == INDEX_BITS'(index)),
            .test_mode(test_mode),
            .gated_clk(entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            stored_q <= push_data;
        end

        assign entry_q[index] = stored_q;
    end

    // Advance the pointers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_index_q <= '0;
            read_index_q  <= '0;
            count_q       <= '0;
        end else begin
            if (push) begin
                write_index_q <= (write_index_q == LAST_INDEX) ? '0 : write_index_q + 1'b1;
            end
            if (pop) begin
                read_index_q <= (read_index_q == LAST_INDEX) ? '0 : read_index_q + 1'b1;
            end
            count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
        end
    end

    assign head_valid = (count_q != '0);
    assign head_data  = entry_q[read_index_q];

    // Check the sender kept to its credits
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !(push) || (count_q != COUNT_BITS'(DEPTH)) || pop)
        else $error("credit FIFO overflow");
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !(pop) || (head_valid))
        else $error("credit FIFO popped while empty");

endmodule
