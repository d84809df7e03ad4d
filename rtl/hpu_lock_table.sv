// Bucket lock table and wait buffer

module hpu_lock_table #(
    parameter int LOCK_DEPTH = 32
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_mode,

    input  logic                  new_valid,
    input  logic [63:0]           new_key,
    input  logic [63:0]           new_value,
    input  logic [1:0]            new_opcode,
    input  logic [13:0]           new_tag,
    input  logic [1:0]            new_rank,
    input  logic [23:0]           new_bucket_a,
    input  logic [23:0]           new_bucket_b,
    output logic                  new_taken,

    input  logic                  chain_req_valid,
    input  logic [1:0]            chain_req_rank,
    input  logic [23:0]           chain_req_bucket,
    output logic                  chain_rsp_valid,
    output logic                  chain_rsp_granted,
    output logic [5:0]            chain_rsp_id,

    input  logic [7:0]            release_valid,
    input  logic [7:0][5:0]       release_lock_a,
    input  logic [7:0][5:0]       release_lock_b,
    input  logic                  engine_release_valid,
    input  logic [47:0]           engine_release_mask,

    input  logic [3:0]            lane_room,
    output logic                  disp_load,
    output logic                  disp_push,
    output logic [1:0]            disp_lane,
    output logic [203:0]          disp_data,

    output logic                  wait_pulse,
    output logic [5:0]            entries_in_use,
    output logic [2:0]            wait_entries,
    output logic                  empty
);

    localparam int WAIT_DEPTH    = 4;
    localparam int PAYLOAD_BITS  = 144;
    localparam int COUNT_BITS    = 6;
    localparam logic [COUNT_BITS-1:0] DEPTH_COUNT = COUNT_BITS'(LOCK_DEPTH);

    typedef logic [LOCK_DEPTH-1:0] entry_mask_t;

    // Lowest set bit, by a log-depth prefix OR
    function automatic entry_mask_t lowest_one(input entry_mask_t bits);
        entry_mask_t below;
        below = bits << 1;
        for (int span = 1; span < LOCK_DEPTH; span = span * 2) begin
            below = below | (below << span);
        end
        return bits & ~below;
    endfunction

    // Highest set bit, by a log-depth prefix OR
    function automatic entry_mask_t highest_one(input entry_mask_t bits);
        entry_mask_t above;
        above = bits >> 1;
        for (int span = 1; span < LOCK_DEPTH; span = span * 2) begin
            above = above | (above >> span);
        end
        return bits & ~above;
    endfunction

    function automatic logic [5:0] encode(input entry_mask_t one_hot);
        logic [5:0] index;
        index = '0;
        for (int entry = 0; entry < LOCK_DEPTH; entry++) begin
            index = index | (one_hot[entry] ? 6'(entry) : 6'd0);
        end
        return index;
    endfunction

    function automatic logic [5:0] count_free(input entry_mask_t valid);
        logic [5:0] count;
        count = '0;
        for (int entry = 0; entry < LOCK_DEPTH; entry++) begin
            count = count + 6'(!valid[entry]);
        end
        return count;
    endfunction

    function automatic entry_mask_t decode(input logic [5:0] index);
        entry_mask_t one_hot;
        for (int entry = 0; entry < LOCK_DEPTH; entry++) begin
            one_hot[entry] = (index == 6'(entry));
        end
        return one_hot;
    endfunction

    // Lock entries
    logic [LOCK_DEPTH-1:0] entry_valid_q;
    logic [25:0]           entry_q [LOCK_DEPTH];

    // Chain request, captured at the port
    logic                  chain_q;
    logic [1:0]            chain_rank_q;
    logic [23:0]           chain_bucket_q;

    // Releases, decoded one cycle ahead of use
    entry_mask_t           clear_q;
    logic [COUNT_BITS-1:0] clear_count_q;

    // Free entries
    logic [COUNT_BITS-1:0] free_q;
    logic                  free_six_q;
    logic                  free_one_q;

    // Wait buffer
    logic [WAIT_DEPTH-1:0]   wait_valid_q;
    logic [PAYLOAD_BITS-1:0] wait_payload_q [WAIT_DEPTH];
    logic [1:0]              wait_rank_q [WAIT_DEPTH];
    logic [23:0]             wait_bucket_a_q [WAIT_DEPTH];
    logic [23:0]             wait_bucket_b_q [WAIT_DEPTH];
    entry_mask_t             wait_mask_q [WAIT_DEPTH];
    logic [WAIT_DEPTH-1:0]   wait_blocked_q;
    logic [WAIT_DEPTH-1:0]   wait_older_q [WAIT_DEPTH];
    logic [WAIT_DEPTH-1:0]   wait_after_a_q [WAIT_DEPTH];
    logic [WAIT_DEPTH-1:0]   wait_after_b_q [WAIT_DEPTH];

    // Capture the chain request
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chain_q <= 1'b0;
        end else begin
            chain_q <= chain_req_valid;
        end
    end

    always_ff @(posedge clk) begin
        chain_rank_q   <= chain_req_rank;
        chain_bucket_q <= chain_req_bucket;
    end

    // Decode and count this cycle's releases
    entry_mask_t           clear_d;
    logic [COUNT_BITS-1:0] clear_count_d;

    always_comb begin
        clear_d = engine_release_valid ? engine_release_mask[LOCK_DEPTH-1:0] : '0;
        for (int channel = 0; channel < 8; channel++) begin
            if (release_valid[channel]) begin
                clear_d = clear_d | decode(release_lock_a[channel]) | decode(release_lock_b[channel]);
            end
        end
        clear_count_d = '0;
        for (int entry = 0; entry < LOCK_DEPTH; entry++) begin
            clear_count_d = clear_count_d + COUNT_BITS'(clear_d[entry]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_q       <= '0;
            clear_count_q <= '0;
        end else begin
            clear_q       <= clear_d;
            clear_count_q <= clear_count_d;
        end
    end

    // Pick the compare port, the chain bucket when a chain asks
    logic [1:0]  port_rank;
    logic [23:0] port_a;
    logic [23:0] port_b;

    assign port_rank = chain_q ? chain_rank_q : new_rank;
    assign port_a    = chain_q ? chain_bucket_q : new_bucket_a;
    assign port_b    = new_bucket_b;

    // Compare both port buckets against every entry
    entry_mask_t hit_a;
    entry_mask_t hit_b;
    logic        locked_a;
    logic        locked_b;

    always_comb begin
        for (int entry = 0; entry < LOCK_DEPTH; entry++) begin
            hit_a[entry] = entry_valid_q[entry] && entry_q[entry] == {port_rank, port_a};
            hit_b[entry] = entry_valid_q[entry] && entry_q[entry] == {port_rank, port_b};
        end
    end

    assign locked_a = |hit_a;
    assign locked_b = |hit_b;

    // Find the two free entries to allocate
    entry_mask_t free_low;
    entry_mask_t free_high;

    assign free_low  = lowest_one(~entry_valid_q);
    assign free_high = highest_one(~entry_valid_q);

    // Compare both port buckets against every wait-buffer bucket
    logic [WAIT_DEPTH-1:0] port_on_a;
    logic [WAIT_DEPTH-1:0] port_on_b;
    logic [WAIT_DEPTH-1:0] chain_on_wait;
    logic                  wait_hit;

    always_comb begin
        for (int slot = 0; slot < WAIT_DEPTH; slot++) begin
            logic same_rank;
            same_rank = wait_valid_q[slot] && wait_rank_q[slot] == port_rank;
            port_on_a[slot] = same_rank && (wait_bucket_a_q[slot] == port_a || wait_bucket_a_q[slot] == port_b);
            port_on_b[slot] = same_rank && (wait_bucket_b_q[slot] == port_a || wait_bucket_b_q[slot] == port_b);
            chain_on_wait[slot] = same_rank && (wait_bucket_a_q[slot] == port_a || wait_bucket_b_q[slot] == port_a);
        end
    end

    assign wait_hit = |(port_on_a | port_on_b);

    // Choose the oldest ready wait-buffer entry
    logic [WAIT_DEPTH-1:0] wait_ready;
    logic [WAIT_DEPTH-1:0] wait_select;
    logic                  wait_go;

    always_comb begin
        for (int slot = 0; slot < WAIT_DEPTH; slot++) begin
            wait_ready[slot] = wait_valid_q[slot]
                            && !wait_blocked_q[slot]
                            && !(|((wait_after_a_q[slot] | wait_after_b_q[slot]) & wait_valid_q))
                            && lane_room[wait_rank_q[slot]]
                            && free_six_q;
        end
        for (int slot = 0; slot < WAIT_DEPTH; slot++) begin
            wait_select[slot] = wait_ready[slot] && !(|(wait_ready & wait_older_q[slot]));
        end
    end

    assign wait_go = !chain_q && |wait_ready;

    // Take a new request only in a cycle with no chain request and no wait-buffer dispatch, while a wait slot is free
    // and its lane has a context credit. Otherwise the hash stage holds it. No entry is then set in the cycle a
    // request enters the wait buffer, so its blocking mask from this cycle's compare is complete, and a request held
    // for credit keeps every later one behind it.
    logic wait_full;
    logic new_go;
    logic new_wait;

    assign wait_full = &wait_valid_q;
    assign new_taken = new_valid && !chain_q && !wait_go && !wait_full && lane_room[new_rank];
    assign new_go    = new_taken && !locked_a && !locked_b && !wait_hit && free_six_q;
    assign new_wait  = new_taken && !new_go;

    // Decide the chain request
    logic chain_grant;

    assign chain_grant = chain_q && !locked_a && free_one_q;

    // Select the candidate that sets entries
    logic [1:0]              cand_rank;
    logic [23:0]             cand_a;
    logic [23:0]             cand_b;
    logic [PAYLOAD_BITS-1:0] cand_payload;

    always_comb begin
        cand_rank    = new_rank;
        cand_a       = new_bucket_a;
        cand_b       = new_bucket_b;
        cand_payload = {new_key, new_value, new_opcode, new_tag};
        for (int slot = 0; slot < WAIT_DEPTH; slot++) begin
            if (wait_select[slot]) begin
                cand_rank    = wait_rank_q[slot];
                cand_a       = wait_bucket_a_q[slot];
                cand_b       = wait_bucket_b_q[slot];
                cand_payload = wait_payload_q[slot];
            end
        end
        if (chain_q) begin
            cand_rank = chain_rank_q;
            cand_a    = chain_bucket_q;
        end
    end

    // Write the free entries with the candidate, whether or not they are set
    for (genvar entry = 0; entry < LOCK_DEPTH; entry++) begin : gen_entry
        logic entry_clock;

        hpu_clock_gate u_gate (
            .clk      (clk),
            .enable   (free_low[entry] | free_high[entry]),
            .test_mode(test_mode),
            .gated_clk(entry_clock)
        );

        logic [25:0] stored_q;

        always_ff @(posedge entry_clock) begin
            stored_q <= free_low[entry] ? {cand_rank, cand_a} : {cand_rank, cand_b};
        end

        assign entry_q[entry] = stored_q;
    end

    // Set and clear the valid bits
    logic set_low;
    logic set_high;

    assign set_low  = chain_grant | wait_go | new_go;
    assign set_high = wait_go | new_go;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid_q <= '0;
        end else begin
            entry_valid_q <= (entry_valid_q & ~clear_q) | (set_low ? free_low : '0) | (set_high ? free_high : '0);
        end
    end

    // Count free entries ahead, without an adder after the late set decision
    logic [COUNT_BITS-1:0] free_base;

    assign free_base = free_q + clear_count_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_q     <= DEPTH_COUNT;
            free_six_q <= 1'b1;
            free_one_q <= 1'b1;
        end else begin
            free_q     <= free_base - COUNT_BITS'(set_low) - COUNT_BITS'(set_high);
            free_six_q <= set_high ? free_base >= 6'd8 : set_low ? free_base >= 6'd7 : free_base >= 6'd6;
            free_one_q <= set_high ? free_base >= 6'd3 : set_low ? free_base >= 6'd2 : free_base >= 6'd1;
        end
    end

    // Answer the chain
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chain_rsp_valid   <= 1'b0;
            chain_rsp_granted <= 1'b0;
        end else begin
            chain_rsp_valid   <= chain_q;
            chain_rsp_granted <= chain_grant;
        end
    end

    always_ff @(posedge clk) begin
        chain_rsp_id <= encode(free_low);
    end

    // Hand the candidate to dispatch
    assign disp_load  = wait_go | new_taken;
    assign disp_push  = wait_go | new_go;
    assign disp_lane  = cand_rank;
    assign disp_data  = {cand_payload, cand_a, cand_b, encode(free_low), encode(free_high)};

    // Place the new request in the first free wait slot
    logic [WAIT_DEPTH-1:0] wait_slot;
    logic                  wait_slot_seen;

    always_comb begin
        wait_slot_seen = 1'b0;
        for (int slot = 0; slot < WAIT_DEPTH; slot++) begin
            wait_slot[slot] = !wait_valid_q[slot] && !wait_slot_seen;
            wait_slot_seen  = wait_slot_seen | !wait_valid_q[slot];
        end
    end

    // Form the mask of a request entering the wait buffer
    entry_mask_t enter_mask;
    logic        enter_blocked;

    assign enter_mask    = (hit_a | hit_b) & ~clear_q;
    assign enter_blocked = |enter_mask;

    for (genvar slot = 0; slot < WAIT_DEPTH; slot++) begin : gen_wait
        logic payload_clock;

        hpu_clock_gate u_gate (
            .clk      (clk),
            .enable   (new_taken & wait_slot[slot]),
            .test_mode(test_mode),
            .gated_clk(payload_clock)
        );

        logic [PAYLOAD_BITS-1:0] payload_q;
        logic [1:0]              rank_q;
        logic [23:0]             bucket_a_q;
        logic [23:0]             bucket_b_q;

        always_ff @(posedge payload_clock) begin
            payload_q  <= {new_key, new_value, new_opcode, new_tag};
            rank_q     <= new_rank;
            bucket_a_q <= new_bucket_a;
            bucket_b_q <= new_bucket_b;
        end

        assign wait_payload_q[slot]  = payload_q;
        assign wait_rank_q[slot]     = rank_q;
        assign wait_bucket_a_q[slot] = bucket_a_q;
        assign wait_bucket_b_q[slot] = bucket_b_q;

        // Add entries set on this slot's buckets by a chain or by an older slot
        logic        wait_enter;
        logic        older_takes_a;
        logic        older_takes_b;
        entry_mask_t set_on_slot;

        assign wait_enter    = new_wait & wait_slot[slot];
        assign older_takes_a = wait_go & |(wait_select & wait_after_a_q[slot]);
        assign older_takes_b = wait_go & |(wait_select & wait_after_b_q[slot]);
        assign set_on_slot   = ((chain_grant & chain_on_wait[slot]) | older_takes_a ? free_low : '0)
                             | (older_takes_b ? free_high : '0);

        // Keep the OR of the mask in a flop, off the path that picks the candidate. A slot offered to the new request
        // takes its mask even when the request dispatches instead, because the slot stays free then.
        logic        offered;
        entry_mask_t mask_d;
        logic        blocked_d;

        assign offered   = new_taken & wait_slot[slot];
        assign mask_d    = offered ? enter_mask : (wait_mask_q[slot] & ~clear_q) | set_on_slot;
        assign blocked_d = offered ? enter_blocked
                                   : |(wait_mask_q[slot] & ~clear_q) | (chain_grant & chain_on_wait[slot]) | older_takes_a
                                     | older_takes_b;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                wait_valid_q[slot]   <= 1'b0;
                wait_mask_q[slot]    <= '0;
                wait_blocked_q[slot] <= 1'b0;
            end else begin
                if (wait_enter) begin
                    wait_valid_q[slot] <= 1'b1;
                end else if (wait_go && wait_select[slot]) begin
                    wait_valid_q[slot] <= 1'b0;
                end
                wait_mask_q[slot]    <= mask_d;
                wait_blocked_q[slot] <= blocked_d;
            end
        end

        // Record age and the older slots that share a bucket. A slot that is refilled drops out of every other row.
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                wait_older_q[slot]   <= '0;
                wait_after_a_q[slot] <= '0;
                wait_after_b_q[slot] <= '0;
            end else if (new_taken && wait_slot[slot]) begin
                wait_older_q[slot]   <= wait_valid_q;
                wait_after_a_q[slot] <= port_on_a;
                wait_after_b_q[slot] <= port_on_b;
            end else if (new_taken) begin
                wait_older_q[slot]   <= wait_older_q[slot] & ~wait_slot;
                wait_after_a_q[slot] <= wait_after_a_q[slot] & ~wait_slot;
                wait_after_b_q[slot] <= wait_after_b_q[slot] & ~wait_slot;
            end
        end
    end

    // Report occupancy
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wait_pulse <= 1'b0;
        end else begin
            wait_pulse <= new_wait;
        end
    end

    assign entries_in_use = DEPTH_COUNT - free_q;
    assign wait_entries   = 3'(wait_valid_q[0]) + 3'(wait_valid_q[1]) + 3'(wait_valid_q[2]) + 3'(wait_valid_q[3]);
    assign empty          = free_q == DEPTH_COUNT && wait_valid_q == '0;

    // Check the table bookkeeping
    assert property (@(posedge clk) disable iff (!rst_n) (clear_q & ~entry_valid_q) == '0)
        else $error("lock entry released while free");
    assert property (@(posedge clk) disable iff (!rst_n) free_q == count_free(entry_valid_q))
        else $error("free count differs from the valid bits");
    assert property (@(posedge clk) disable iff (!rst_n) free_six_q == (free_q >= 6'd6))
        else $error("free flag differs from the free count");
    assert property (@(posedge clk) disable iff (!rst_n) !(set_high) || (free_q >= 6'd6 && free_low != free_high))
        else $error("dispatch without six free entries");
    assert property (@(posedge clk) disable iff (!rst_n) !(disp_push) || (lane_room[disp_lane]))
        else $error("dispatch to a lane without a context credit");
    assert property (@(posedge clk) disable iff (!rst_n) !(new_wait) || (!set_low && !set_high))
        else $error("entry set in the cycle a request entered the wait buffer");
    assert property (@(posedge clk) disable iff (!rst_n) !(chain_req_valid) || (!chain_q))
        else $error("second chain request before the answer");

    if (LOCK_DEPTH < 48) begin : gen_mask_check
        assert property (@(posedge clk) disable iff (!rst_n) !(engine_release_valid) || (engine_release_mask[47:LOCK_DEPTH] == '0))
            else $error("engine released an entry beyond the table");
    end

endmodule
