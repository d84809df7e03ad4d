// Per-lane dispatch queues

module hpu_dispatch (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                test_mode,

    input  logic                disp_write,
    input  logic                disp_push,
    input  logic [1:0]          disp_lane,
    input  logic [203:0]        disp_data,
    output logic [3:0]          lane_room,

    output logic [3:0]          lane_valid,
    output logic [3:0][203:0]   lane_data,
    input  logic [3:0]          lane_credit,

    output logic                empty
);

    localparam logic [5:0] LANE_CONTEXTS = 6'd32;

    logic [3:0] lane_empty;

    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
        logic [203:0] entry_q [2];
        logic         write_index_q;
        logic         read_index_q;
        logic [1:0]   count_q;
        logic [5:0]   credit_q;
        logic         selected;
        logic         push;
        logic         send;

        assign selected        = disp_lane == 2'(lane);
        assign push            = disp_push & selected;
        assign send            = count_q != 2'd0 && credit_q != 6'd0;
        assign lane_room[lane] = count_q != 2'd2;

        // Write the free entry early, count it only once the lock stage commits
        for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
            logic entry_clock;

            hpu_clock_gate u_gate (
                .clk      (clk),
                .enable   (disp_write & selected & lane_room[lane] & (write_index_q == 1'(entry))),
                .test_mode(test_mode),
                .gated_clk(entry_clock)
            );

            logic [203:0] stored_q;

            always_ff @(posedge entry_clock) begin
                stored_q <= disp_data;
            end

            assign entry_q[entry] = stored_q;
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                write_index_q <= 1'b0;
                read_index_q  <= 1'b0;
                count_q       <= 2'd0;
                credit_q      <= LANE_CONTEXTS;
            end else begin
                if (push) begin
                    write_index_q <= !write_index_q;
                end
                if (send) begin
                    read_index_q <= !read_index_q;
                end
                count_q  <= count_q + 2'(push) - 2'(send);
                credit_q <= credit_q + 6'(lane_credit[lane]) - 6'(send);
            end
        end

        assign lane_valid[lane] = send;
        assign lane_data[lane]  = entry_q[read_index_q];
        assign lane_empty[lane] = count_q == 2'd0 && credit_q == LANE_CONTEXTS;

        // Check the queue and the credit count stay in range
        assert property (@(posedge clk) disable iff (!rst_n) !(push) || (count_q != 2'd2))
            else $error("dispatch queue overflow");
        assert property (@(posedge clk) disable iff (!rst_n) !(lane_credit[lane]) || (credit_q != LANE_CONTEXTS || send))
            else $error("lane returned more credits than it was given");
    end

    assign empty = &lane_empty;

endmodule
