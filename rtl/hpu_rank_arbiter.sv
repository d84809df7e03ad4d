// Rank port arbiter

module hpu_rank_arbiter (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         block_rst_n,
    input  logic         test_mode,

    input  logic         lane_req_valid,
    input  logic         lane_req_write,
    input  logic [25:0]  lane_req_addr,
    input  logic [127:0] lane_req_wdata,
    input  logic [3:0]   lane_req_wstrb,
    output logic         lane_req_credit,
    output logic         lane_rd_valid,
    output logic [255:0] lane_rd_data,

    input  logic         engine_req_valid,
    input  logic         engine_req_write,
    input  logic [25:0]  engine_req_addr,
    input  logic [127:0] engine_req_wdata,
    input  logic [3:0]   engine_req_wstrb,
    output logic         engine_req_credit,
    output logic         engine_rd_valid,
    output logic [255:0] engine_rd_data,

    output logic         stale_drain,

    output logic         req_valid,
    input  logic         req_ready,
    output logic         req_write,
    output logic [25:0]  req_addr,
    output logic [255:0] req_wdata,
    output logic [3:0]   req_wstrb,
    input  logic         rd_valid,
    output logic         rd_ready,
    input  logic [255:0] rd_data
);

    // Hold the reset synchronizer's last stage in the unit, so that the reset's fan-out stays local
    // The unit is given the stage before, so it still leaves reset on the synchronizer's edge. Every unit keeps a
    // copy of its own, because synthesis would otherwise merge the copies into one flop that drives the whole die.
    logic local_rst_n;

    (* keep *)
    always_ff @(posedge clk) begin
        local_rst_n <= rst_n;
    end

    // Hold the checks for four edges after the first reset edge, since power-up values can look like a released reset
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!block_rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    typedef struct packed {
        logic         write;
        logic [25:0]  addr;
        logic [127:0] wdata;
        logic [3:0]   wstrb;
    } request_t;

    localparam int REQUEST_BITS = $bits(request_t);
    localparam int LANE_DEPTH   = 2;
    localparam int ENGINE_DEPTH = 1;

    // The engine wins the grant after this many lane grants in a row made while it was eligible
    localparam logic [3:0] ENGINE_TURN = 4'd15;

    request_t    lane_request;
    request_t    lane_head;
    logic        lane_head_valid;
    request_t    engine_request;
    request_t    engine_head;
    logic        engine_head_valid;

    logic        read_allowed;
    logic        lane_eligible;
    logic        engine_eligible;
    logic        grant_space;
    logic        grant_lane;
    logic        grant_engine;
    logic        grant_valid;
    request_t    grant_request;
    logic [3:0]  lane_streak_q;
    logic        lane_credit_q;
    logic        engine_credit_q;

    logic [31:0] owner_engine_q;
    logic [5:0]  owner_write_q;
    logic [5:0]  owner_read_q;
    logic        owner_push;
    logic        owner_full;

    request_t    skid_request_q;
    logic        skid_valid_q;
    request_t    port_request_q;
    logic        port_valid_q;
    logic        port_load;

    logic        rd_ready_q;
    logic [255:0] rd_data_q;
    logic        lane_beat_q;
    logic        engine_beat_q;
    logic [1:0]  beat_index_q;
    logic        beat_delivered;
    logic        read_complete;
    logic        route_here;
    logic        route_next;
    logic        route_engine;

    logic        beat_taken_q;
    logic        read_granted_q;
    logic [7:0]  outstanding_q;
    logic [7:0]  outstanding_next;
    logic        drain_q;

    // Queue requests from the lane and the engine
    assign lane_request = '{
        write: lane_req_write,
        addr:  lane_req_addr,
        wdata: lane_req_wdata,
        wstrb: lane_req_wstrb
    };

    assign engine_request = '{
        write: engine_req_write,
        addr:  engine_req_addr,
        wdata: engine_req_wdata,
        wstrb: engine_req_wstrb
    };

    hpu_fifo #(
        .WIDTH(REQUEST_BITS),
        .DEPTH(LANE_DEPTH)
    ) u_lane_fifo (
        .clk       (clk),
        .rst_n     (local_rst_n),
        .test_mode (test_mode),
        .push      (lane_req_valid),
        .push_data (lane_request),
        .pop       (grant_lane),
        .head_valid(lane_head_valid),
        .head_data (lane_head)
    );

    hpu_fifo #(
        .WIDTH(REQUEST_BITS),
        .DEPTH(ENGINE_DEPTH)
    ) u_engine_fifo (
        .clk       (clk),
        .rst_n     (local_rst_n),
        .test_mode (test_mode),
        .push      (engine_req_valid),
        .push_data (engine_request),
        .pop       (grant_engine),
        .head_valid(engine_head_valid),
        .head_data (engine_head)
    );

    // Choose the lane first, the engine on its turn
    assign read_allowed    = !owner_full && !drain_q;
    assign lane_eligible   = lane_head_valid && (lane_head.write || read_allowed);
    assign engine_eligible = engine_head_valid && (engine_head.write || read_allowed);
    assign grant_space     = !skid_valid_q;
    assign grant_engine    = grant_space && engine_eligible && (!lane_eligible || lane_streak_q == ENGINE_TURN);
    assign grant_lane      = grant_space && lane_eligible && !grant_engine;
    assign grant_valid     = grant_lane || grant_engine;
    assign grant_request   = grant_engine ? engine_head : lane_head;

    // Count lane grants that passed a waiting engine
    always_ff @(posedge clk) begin
        if (!local_rst_n) begin
            lane_streak_q <= '0;
        end else if (grant_engine) begin
            lane_streak_q <= '0;
        end else if (grant_lane && engine_eligible) begin
            lane_streak_q <= lane_streak_q + 1'b1;
        end
    end

    // Return a credit for every pop
    always_ff @(posedge clk) begin
        if (!local_rst_n) begin
            lane_credit_q   <= 1'b0;
            engine_credit_q <= 1'b0;
        end else begin
            lane_credit_q   <= grant_lane;
            engine_credit_q <= grant_engine;
        end
    end

    assign lane_req_credit   = lane_credit_q;
    assign engine_req_credit = engine_credit_q;

    // Record the owner of every granted read
    assign owner_push = grant_valid && !grant_request.write;
    assign owner_full = (owner_write_q[5] != owner_read_q[5]) && (owner_write_q[4:0] == owner_read_q[4:0]);

    always_ff @(posedge clk) begin
        if (owner_push) begin
            owner_engine_q[owner_write_q[4:0]] <= grant_engine;
        end
    end

    always_ff @(posedge clk) begin
        if (!local_rst_n) begin
            owner_write_q <= '0;
        end else if (owner_push) begin
            owner_write_q <= owner_write_q + 1'b1;
        end
    end

    // Hold a grant while the port is stalled
    logic skid_clock;

    hpu_clock_gate u_skid_gate (
        .clk      (clk),
        .enable   (grant_valid),
        .test_mode(test_mode),
        .gated_clk(skid_clock)
    );

    always_ff @(posedge skid_clock) begin
        skid_request_q <= grant_request;
    end

    // Load the port register unless the controller holds it. req_ready reaches only flops from here.
    assign port_load = !port_valid_q || req_ready;

    // Keep the port stage through a core reset. A granted write has already been answered, so it must still reach
    // the controller; a granted read is counted and drained like any other.
    always_ff @(posedge clk) begin
        if (!block_rst_n) begin
            skid_valid_q <= 1'b0;
            port_valid_q <= 1'b0;
        end else if (port_load) begin
            skid_valid_q <= 1'b0;
            port_valid_q <= skid_valid_q || grant_valid;
        end else if (grant_valid) begin
            skid_valid_q <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (port_load && (skid_valid_q || grant_valid)) begin
            port_request_q <= skid_valid_q ? skid_request_q : grant_request;
        end
    end

    // The skid buffer holds a grant only behind a held port register, which the top's idle term relies on
    assert property (@(posedge clk) disable iff (!block_rst_n || !$past(checks_armed, 4)) !skid_valid_q || port_valid_q);

    assign req_valid = port_valid_q;
    assign req_write = port_request_q.write;
    assign req_addr  = port_request_q.addr;
    assign req_wdata = {port_request_q.wdata, port_request_q.wdata};
    assign req_wstrb = port_request_q.wstrb;

    // Accept read data except in reset
    // Keep the register in every arbiter. The four are equal, and synthesis would otherwise drive all four ports
    // from one flop, which leaves three of them unregistered at their pins.
    (* keep *)
    always_ff @(posedge clk) begin
        if (!local_rst_n) begin
            rd_ready_q <= 1'b0;
        end else begin
            rd_ready_q <= 1'b1;
        end
    end

    assign rd_ready = rd_ready_q;

    always_ff @(posedge clk) begin
        rd_data_q <= rd_data;
    end

    // Find the owner of the next beat. The pointers move one cycle after a beat, so look past the beat just taken.
    // Both candidates are read from the queue ahead of the beat just taken, which only picks between them.
    assign beat_delivered = lane_beat_q || engine_beat_q;
    assign read_complete  = beat_delivered && beat_index_q == 2'd3;
    assign route_here     = owner_engine_q[owner_read_q[4:0]];
    assign route_next     = owner_engine_q[owner_read_q[4:0] + 5'd1];
    assign route_engine   = read_complete ? route_next : route_here;

    // Route each beat to its owner, or drop it while draining
    always_ff @(posedge clk) begin
        if (!local_rst_n) begin
            lane_beat_q   <= 1'b0;
            engine_beat_q <= 1'b0;
        end else begin
            lane_beat_q   <= rd_valid && !drain_q && !route_engine;
            engine_beat_q <= rd_valid && !drain_q && route_engine;
        end
    end

    always_ff @(posedge clk) begin
        if (!local_rst_n) begin
            beat_index_q <= '0;
            owner_read_q <= '0;
        end else begin
            if (beat_delivered) begin
                beat_index_q <= beat_index_q + 1'b1;
            end
            if (read_complete) begin
                owner_read_q <= owner_read_q + 1'b1;
            end
        end
    end

    assign lane_rd_valid   = lane_beat_q;
    assign lane_rd_data    = rd_data_q;
    assign engine_rd_valid = engine_beat_q;
    assign engine_rd_data  = rd_data_q & {256{engine_beat_q}};

    // Count beats still owed for every granted read. Only a block reset clears the count, because a core reset alone
    // leaves the controller's reads in flight. A read is counted at its grant, not when the controller takes it, so
    // one still held in the port stage across a core reset is drained too.
    always_ff @(posedge clk) begin
        if (!block_rst_n) begin
            beat_taken_q    <= 1'b0;
            read_granted_q <= 1'b0;
            outstanding_q   <= '0;
        end else begin
            beat_taken_q    <= rd_valid && rd_ready_q;
            read_granted_q <= owner_push;
            outstanding_q   <= outstanding_next;
        end
    end

    assign outstanding_next = outstanding_q + {5'd0, read_granted_q, 2'b00} - {7'd0, beat_taken_q};

    // Drop stale beats after a core reset until the count is zero
    always_ff @(posedge clk) begin
        if (!local_rst_n) begin
            drain_q <= 1'b1;
        end else if (outstanding_next == '0) begin
            drain_q <= 1'b0;
        end
    end

    assign stale_drain = drain_q;

endmodule
