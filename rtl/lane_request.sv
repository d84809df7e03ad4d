// Memory requests and grant tracking

module lane_request (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         issue_start,
    input  logic [1:0]   issue_opcode,
    input  logic [23:0]  issue_bucket_a,
    input  logic [23:0]  issue_bucket_b,
    input  logic [5:0]   issue_lock_a,
    input  logic [5:0]   issue_lock_b,
    output logic         request_idle,

    input  logic         write_valid,
    input  logic [25:0]  write_address,
    input  logic [127:0] write_data,
    input  logic [3:0]   write_strobe,
    input  logic [5:0]   write_lock_a,
    input  logic [5:0]   write_lock_b,
    output logic         write_ready,
    output logic         write_granted,

    input  logic         release_valid,
    input  logic [5:0]   release_lock_a,
    input  logic [5:0]   release_lock_b,

    output logic         mem_req_valid,
    output logic         mem_req_write,
    output logic [25:0]  mem_req_addr,
    output logic [127:0] mem_req_wdata,
    output logic [3:0]   mem_req_wstrb,
    input  logic         mem_req_credit,

    output logic         rel_read_valid,
    output logic [5:0]   rel_read_lock_a,
    output logic [5:0]   rel_read_lock_b,
    output logic         rel_done_valid,
    output logic [5:0]   rel_done_lock_a,
    output logic [5:0]   rel_done_lock_b
);

    // Hold the checks for four edges after the first reset edge, since power-up values can look like a released reset
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    localparam logic [1:0] OPCODE_GET = 2'd0;
    localparam logic [2:0] CREDITS    = 3'd2;

    typedef enum logic [1:0] {
        GRANT_NONE,
        GRANT_READ,
        GRANT_DONE
    } grant_t;

    typedef struct packed {
        grant_t      action;
        logic [5:0]  lock_a;
        logic [5:0]  lock_b;
    } grant_entry_t;

    logic         credit_q;
    logic [2:0]   credits_q;
    logic         read_a_q;
    logic         read_b_q;
    logic         send_read_a;
    logic         send_read_b;
    logic         send;

    grant_entry_t grant_q [4];
    grant_entry_t grant_push;
    grant_entry_t grant_head;
    logic [1:0]   grant_write_q;
    logic [1:0]   grant_read_q;
    logic         grant_done;

    logic         request_valid_q;
    logic         request_write_q;
    logic [25:0]  request_address_q;
    logic [127:0] request_data_q;
    logic [3:0]   request_strobe_q;

    logic         rel_read_valid_q;
    logic         rel_done_valid_q;
    logic [11:0]  rel_read_locks_q;
    logic [11:0]  rel_done_locks_q;

    // Register the credit return
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_q <= 1'b0;
        end else begin
            credit_q <= mem_req_credit;
        end
    end

    // Send read A, then read B. A slot write from the output stage goes first, because its entry and its answer wait
    // on it.
    assign write_ready  = credits_q != 3'd0;
    assign send_read_a  = !write_valid && read_a_q && credits_q != 3'd0;
    assign send_read_b  = !write_valid && !read_a_q && read_b_q && credits_q != 3'd0;
    assign send         = write_valid || send_read_a || send_read_b;
    assign request_idle = !read_a_q && !read_b_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_a_q <= 1'b0;
            read_b_q <= 1'b0;
        end else if (issue_start) begin
            read_a_q <= 1'b1;
            read_b_q <= 1'b1;
        end else begin
            if (send_read_a) begin
                read_a_q <= 1'b0;
            end
            if (send_read_b) begin
                read_b_q <= 1'b0;
            end
        end
    end

    // Count the arbiter FIFO space
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credits_q <= CREDITS;
        end else begin
            credits_q <= credits_q - {2'd0, send} + {2'd0, credit_q};
        end
    end

    // Drive the port
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_valid_q <= 1'b0;
        end else begin
            request_valid_q <= send;
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
            request_write_q <= write_valid;
        end
        if (write_valid) begin
            request_address_q <= write_address;
        end else if (send_read_a) begin
            request_address_q <= {issue_bucket_a, 2'd0};
        end else if (send_read_b) begin
            request_address_q <= {issue_bucket_b, 2'd0};
        end
        if (write_valid) begin
            request_data_q   <= write_data;
            request_strobe_q <= write_strobe;
        end
    end

    assign mem_req_valid = request_valid_q;
    assign mem_req_write = request_write_q;
    assign mem_req_addr  = request_address_q;
    assign mem_req_wdata = request_data_q;
    assign mem_req_wstrb = request_strobe_q;

    // Queue what each request releases when the arbiter grants it. Credits return in request order, so the
    // oldest entry always belongs to the returned credit.
    always_comb begin
        grant_push.action = GRANT_NONE;
        grant_push.lock_a = issue_lock_a;
        grant_push.lock_b = issue_lock_b;
        if (write_valid) begin
            grant_push.action = GRANT_DONE;
            grant_push.lock_a = write_lock_a;
            grant_push.lock_b = write_lock_b;
        end else if (send_read_b && issue_opcode == OPCODE_GET) begin
            grant_push.action = GRANT_READ;
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
            grant_q[grant_write_q] <= grant_push;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grant_write_q <= 2'd0;
            grant_read_q  <= 2'd0;
        end else begin
            if (send) begin
                grant_write_q <= grant_write_q + 2'd1;
            end
            if (credit_q) begin
                grant_read_q <= grant_read_q + 2'd1;
            end
        end
    end

    assign grant_head    = grant_q[grant_read_q];
    assign grant_done    = credit_q && grant_head.action == GRANT_DONE;
    assign write_granted = grant_done;

    // Release locks
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rel_read_valid_q <= 1'b0;
            rel_done_valid_q <= 1'b0;
        end else begin
            rel_read_valid_q <= credit_q && grant_head.action == GRANT_READ;
            rel_done_valid_q <= grant_done || release_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (credit_q && grant_head.action == GRANT_READ) begin
            rel_read_locks_q <= {grant_head.lock_a, grant_head.lock_b};
        end
        if (grant_done) begin
            rel_done_locks_q <= {grant_head.lock_a, grant_head.lock_b};
        end else if (release_valid) begin
            rel_done_locks_q <= {release_lock_a, release_lock_b};
        end
    end

    assign rel_read_valid  = rel_read_valid_q;
    assign rel_read_lock_a = rel_read_locks_q[11:6];
    assign rel_read_lock_b = rel_read_locks_q[5:0];
    assign rel_done_valid  = rel_done_valid_q;
    assign rel_done_lock_a = rel_done_locks_q[11:6];
    assign rel_done_lock_b = rel_done_locks_q[5:0];

    // A returned credit always has a request behind it, and a DELETE miss release never meets a write grant
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !credit_q || credits_q != CREDITS);
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !write_valid || credits_q != 3'd0);
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !(release_valid && grant_done));

endmodule
