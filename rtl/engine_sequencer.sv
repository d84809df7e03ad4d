// Kick and unwind sequencer

module engine_sequencer (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [31:0]  seed_a,
    input  logic [31:0]  seed_b,
    input  logic [4:0]   table_bits,

    // chain records
    input  logic [15:0]  chain_free,
    input  logic [15:0]  want_read,
    input  logic [15:0]  want_unwind,
    input  logic [1:0]   chain_rank [16],
    input  logic [23:0]  chain_bucket [16],
    input  logic [4:0]   chain_kicks [16],
    input  logic         chain_placed [16],
    input  logic [2:0]   chain_slot [16],

    output logic [3:0]   event_index,
    output logic         allocate,
    output logic         claim,
    output logic         kick,
    output logic [23:0]  kick_bucket,
    output logic         place,
    output logic [2:0]   place_slot,
    output logic         full,
    output logic         unwound,

    // hand-off head
    input  logic         head_valid,
    input  logic [127:0] head_pair,
    output logic         pop,

    // memory requests
    input  logic [3:0]   credit_ready,
    output logic         issue,
    output logic [1:0]   issue_rank,
    output logic         issue_write,
    output logic [23:0]  issue_bucket,
    output logic [2:0]   issue_slot,
    output logic [127:0] issue_pair,

    // bucket scan
    output logic         scan_start,
    output logic [2:0]   victim_slot,
    input  logic         scan_complete,
    input  logic         empty_found,
    input  logic [2:0]   empty_slot,
    input  logic [127:0] victim_pair,

    output logic         kick_pulse
);

    // Hold the checks for four edges after the first reset edge, since power-up values can look like a released reset
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    typedef enum logic [2:0] {
        IDLE,
        READ_ISSUE,
        SCAN,
        WRITE,
        UNDO_PLACE,
        UNDO_READ,
        UNDO_WRITE
    } sequencer_state_t;

    sequencer_state_t state;
    logic [3:0]       chain;
    logic [3:0]       read_pointer;
    logic             new_turn;
    logic             take_new;
    logic [4:0]       remaining;

    logic             unwind_found;
    logic [3:0]       unwind_index;
    logic [15:0]      read_upper;
    logic             upper_found;
    logic [3:0]       upper_index;
    logic             lower_found;
    logic [3:0]       lower_index;
    logic [3:0]       read_index;
    logic             free_found;
    logic [3:0]       free_index;

    logic [1:0]       rank;
    logic [23:0]      bucket;
    logic [4:0]       kicks;
    logic             rank_credit;
    logic             first_step;
    logic             last_kick;
    logic             scan_write;

    logic             stack_enable;
    logic             stack_write;
    logic [3:0]       stack_step;
    logic [127:0]     stack_pair;
    // The location word leaves its top seven bits spare
    /* verilator lint_off UNUSEDSIGNAL */
    logic [33:0]      stack_location;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [33:0]      log_location;

    logic [1:0]       hash_rank;
    logic [23:0]      hash_bucket_a;
    logic [23:0]      hash_bucket_b;
    logic [1:0]       hash_rank_q;
    logic [23:0]      hash_bucket_a_q;
    logic [23:0]      hash_bucket_b_q;

    // Pick the next job: unwinds first, then reads in turn with new chains
    engine_first_set u_unwind_pick (
        .request(want_unwind),
        .found  (unwind_found),
        .index  (unwind_index)
    );

    assign read_upper = want_read & ~((16'd1 << read_pointer) - 16'd1);

    engine_first_set u_upper_pick (
        .request(read_upper),
        .found  (upper_found),
        .index  (upper_index)
    );

    engine_first_set u_lower_pick (
        .request(want_read),
        .found  (lower_found),
        .index  (lower_index)
    );

    assign read_index = upper_found ? upper_index : lower_index;

    engine_first_set u_free_pick (
        .request(chain_free),
        .found  (free_found),
        .index  (free_index)
    );

    // Give a waiting hand-off every other turn, so that new chains are not held back by open ones
    assign take_new = head_valid && free_found && (new_turn || !lower_found);

    // Read the record of the chain in hand
    assign rank        = chain_rank[chain];
    assign bucket      = chain_bucket[chain];
    assign kicks       = chain_kicks[chain];
    assign rank_credit = credit_ready[rank];
    assign first_step  = kicks == 5'd0;
    assign last_kick   = kicks == 5'd16;
    assign victim_slot = kicks[2:0];

    // Go on to the write once the bucket is in, unless it ends the chain as full
    assign scan_write = scan_complete && rank_credit && (empty_found || !last_kick);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state        <= IDLE;
            read_pointer <= 4'd0;
            new_turn     <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (unwind_found) begin
                        state <= UNDO_PLACE;
                    end else if (take_new) begin
                        state    <= READ_ISSUE;
                        new_turn <= 1'b0;
                    end else if (lower_found) begin
                        state        <= READ_ISSUE;
                        read_pointer <= read_index + 4'd1;
                        new_turn     <= 1'b1;
                    end
                end
                READ_ISSUE: begin
                    if (rank_credit) begin
                        state <= SCAN;
                    end
                end
                SCAN: begin
                    if (full) begin
                        state <= IDLE;
                    end else if (scan_write) begin
                        state <= WRITE;
                    end
                end
                WRITE: begin
                    state <= IDLE;
                end
                UNDO_PLACE: begin
                    if (!chain_placed[chain] || rank_credit) begin
                        state <= UNDO_READ;
                    end
                end
                UNDO_READ: begin
                    if (remaining == 5'd0) begin
                        if (rank_credit) begin
                            state <= IDLE;
                        end
                    end else if (rank_credit) begin
                        state <= UNDO_WRITE;
                    end
                end
                UNDO_WRITE: begin
                    state <= UNDO_READ;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Hold the chain index for the whole job
    always_ff @(posedge clk) begin
        if (state == IDLE) begin
            chain <= event_index;
        end
    end

    // Count the log entries still to rewrite
    always_ff @(posedge clk) begin
        if (state == UNDO_PLACE) begin
            remaining <= kicks;
        end else if (state == UNDO_WRITE) begin
            remaining <= remaining - 5'd1;
        end
    end

    // Drive the chain record events
    always_comb begin
        event_index = chain;
        allocate    = 1'b0;
        claim       = 1'b0;
        if (state == IDLE) begin
            if (unwind_found) begin
                event_index = unwind_index;
                claim       = 1'b1;
            end else if (take_new) begin
                event_index = free_index;
                allocate    = 1'b1;
            end else if (lower_found) begin
                event_index = read_index;
                claim       = 1'b1;
            end
        end
    end

    assign kick    = state == WRITE && !empty_found;
    assign place   = state == WRITE && empty_found;
    assign full    = state == SCAN && scan_complete && !empty_found && last_kick;
    // End the unwind only once its last write is granted, which returns the rank's one credit. A core reset
    // before then clears that write on its way to the arbiter, and the chain record must still be open to be
    // unwound again.
    assign unwound = state == UNDO_READ && remaining == 5'd0 && rank_credit;
    assign pop     = state == WRITE && first_step;

    assign place_slot = empty_slot;

    // Victim's other bucket in the same rank
    assign kick_bucket = (hash_bucket_a_q == bucket) ? hash_bucket_b_q : hash_bucket_a_q;

    // Issue reads, kick writes and unwind writes
    always_comb begin
        issue        = 1'b0;
        issue_write  = 1'b1;
        issue_bucket = bucket;
        issue_slot   = 3'd0;
        issue_pair   = first_step ? head_pair : stack_pair;
        case (state)
            READ_ISSUE: begin
                issue       = rank_credit;
                issue_write = 1'b0;
            end
            WRITE: begin
                issue      = 1'b1;
                issue_slot = empty_found ? empty_slot : victim_slot;
            end
            UNDO_PLACE: begin
                issue      = chain_placed[chain] && rank_credit;
                issue_slot = chain_slot[chain];
                issue_pair = 128'd0;
            end
            UNDO_WRITE: begin
                issue        = 1'b1;
                issue_bucket = stack_location[26:3];
                issue_slot   = stack_location[2:0];
                issue_pair   = stack_pair;
            end
            default: begin
            end
        endcase
    end

    assign issue_rank = rank;
    assign scan_start = state == READ_ISSUE && rank_credit;

    // Address the log at {chain, step}: read the carried pair, write a kick, read back in an unwind
    always_comb begin
        stack_enable = 1'b0;
        stack_write  = 1'b0;
        stack_step   = kicks[3:0] - 4'd1;
        case (state)
            SCAN: begin
                stack_enable = scan_write && !first_step;
            end
            WRITE: begin
                stack_enable = !empty_found;
                stack_write  = 1'b1;
                stack_step   = kicks[3:0];
            end
            UNDO_READ: begin
                stack_enable = remaining != 5'd0 && rank_credit;
                stack_step   = remaining[3:0] - 4'd1;
            end
            default: begin
            end
        endcase
    end

    assign log_location = {7'd0, bucket, victim_slot};

    hpu_sram_256x128 u_pair_stack (
        .clk       (clk),
        .enable    (stack_enable),
        .write     (stack_write),
        .address   ({chain, stack_step}),
        .write_data(victim_pair),
        .read_data (stack_pair)
    );

    // The 128-bit read in SCAN needs no location, so only kicks and unwinds enable this macro
    hpu_sram_256x34 u_location_stack (
        .clk       (clk),
        .enable    (stack_enable && state != SCAN),
        .write     (stack_write),
        .address   ({chain, stack_step}),
        .write_data(log_location),
        .read_data (stack_location)
    );

    // Hash the victim a full cycle ahead of its write
    hpu_crc32c u_hash (
        .key       (victim_pair[63:0]),
        .seed_a    (seed_a),
        .seed_b    (seed_b),
        .table_bits(table_bits),
        .rank      (hash_rank),
        .bucket_a  (hash_bucket_a),
        .bucket_b  (hash_bucket_b)
    );

    always_ff @(posedge clk) begin
        hash_rank_q     <= hash_rank;
        hash_bucket_a_q <= hash_bucket_a;
        hash_bucket_b_q <= hash_bucket_b;
    end

    // Count displacements
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            kick_pulse <= 1'b0;
        end else begin
            kick_pulse <= kick;
        end
    end

    // A victim lives in the bucket it was taken from, in the chain's rank
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !kick || hash_rank_q == rank);
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !kick || hash_bucket_a_q == bucket || hash_bucket_b_q == bucket);
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !kick || kicks < 5'd16);
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !pop || head_valid);
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !(state == UNDO_PLACE) || kicks <= 5'd16);

endmodule
