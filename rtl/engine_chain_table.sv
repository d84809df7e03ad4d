// Chain records

module engine_chain_table (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         block_rst_n,

    // sequencer events
    input  logic [3:0]   event_index,
    input  logic         allocate,
    input  logic [13:0]  allocate_tag,
    input  logic [1:0]   allocate_rank,
    input  logic [23:0]  allocate_bucket,
    input  logic [5:0]   allocate_lock_a,
    input  logic [5:0]   allocate_lock_b,
    input  logic         claim,
    input  logic         kick,
    input  logic [23:0]  kick_bucket,
    input  logic         place,
    input  logic [2:0]   place_slot,
    input  logic         full,
    input  logic         unwound,

    // lock client events
    input  logic         answer,
    input  logic [3:0]   answer_index,
    input  logic         answer_granted,
    input  logic [5:0]   answer_id,

    // responder events
    input  logic         answer_sent,
    input  logic [3:0]   sent_index,
    input  logic         release_chain,
    input  logic [3:0]   release_index,

    // state by chain
    output logic [15:0]  chain_free,
    output logic [15:0]  want_read,
    output logic [15:0]  want_lock,
    output logic [15:0]  want_unwind,
    output logic [15:0]  want_respond,
    output logic [4:0]   engine_chains,

    // fields by chain
    output logic [13:0]  chain_tag [16],
    output logic [1:0]   chain_rank [16],
    output logic [23:0]  chain_bucket [16],
    output logic [4:0]   chain_kicks [16],
    output logic         chain_placed [16],
    output logic [2:0]   chain_slot [16],
    output logic [1:0]   chain_outcome [16],
    output logic [47:0]  chain_mask [16]
);

    // Hold the checks for four edges after the first reset edge, since power-up values can look like a released reset
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    localparam logic [2:0] FREE    = 3'd0;
    localparam logic [2:0] ACTIVE  = 3'd1;
    localparam logic [2:0] READ    = 3'd2;
    localparam logic [2:0] LOCK    = 3'd3;
    localparam logic [2:0] UNWIND  = 3'd4;
    localparam logic [2:0] RESPOND = 3'd5;
    localparam logic [2:0] ANSWERED = 3'd6;

    localparam logic [1:0] OUTCOME_INSERTED = 2'd0;
    localparam logic [1:0] OUTCOME_FULL     = 2'd1;
    localparam logic [1:0] OUTCOME_BUSY     = 2'd2;
    localparam logic [1:0] OUTCOME_SILENT   = 2'd3;

    logic [2:0]  chain_state [16];
    logic [47:0] allocate_mask;
    logic [47:0] answer_mask;
    logic [4:0]  open_count;

    assign allocate_mask = (48'd1 << allocate_lock_a) | (48'd1 << allocate_lock_b);
    assign answer_mask   = 48'd1 << answer_id;

    for (genvar chain = 0; chain < 16; chain++) begin : g_chain
        logic sequencer_hit;
        logic answer_hit;
        logic release_hit;
        logic sent_hit;

        assign sequencer_hit = event_index == 4'(chain);
        assign answer_hit    = answer && answer_index == 4'(chain);
        assign release_hit   = release_chain && release_index == 4'(chain);
        assign sent_hit      = answer_sent && sent_index == 4'(chain);

        // Turn every open chain into a silent unwind on a core reset alone
        always_ff @(posedge clk) begin
            if (!block_rst_n) begin
                chain_state[chain] <= FREE;
            end else if (!rst_n) begin
                // An answered chain is complete and reported, so it is closed rather than undone
                if (chain_state[chain] == ANSWERED) begin
                    chain_state[chain] <= FREE;
                end else if (chain_state[chain] != FREE) begin
                    chain_state[chain]   <= UNWIND;
                    chain_outcome[chain] <= OUTCOME_SILENT;
                end
            end else if (sequencer_hit && (allocate || claim)) begin
                chain_state[chain] <= ACTIVE;
            end else if (sequencer_hit && kick) begin
                chain_state[chain] <= LOCK;
            end else if (sequencer_hit && place) begin
                chain_state[chain]   <= RESPOND;
                chain_outcome[chain] <= OUTCOME_INSERTED;
            end else if (sequencer_hit && full) begin
                chain_state[chain]   <= UNWIND;
                chain_outcome[chain] <= OUTCOME_FULL;
            end else if (sequencer_hit && unwound) begin
                chain_state[chain] <= (chain_outcome[chain] == OUTCOME_SILENT) ? FREE : RESPOND;
            end else if (answer_hit) begin
                chain_state[chain] <= answer_granted ? READ : UNWIND;
                if (!answer_granted) begin
                    chain_outcome[chain] <= OUTCOME_BUSY;
                end
            end else if (sent_hit) begin
                chain_state[chain] <= ANSWERED;
            end else if (release_hit) begin
                chain_state[chain] <= FREE;
            end
        end

        // Count kicks and mark the placement, both of which an unwind after a core reset needs
        always_ff @(posedge clk) begin
            if (!block_rst_n) begin
                chain_kicks[chain]  <= 5'd0;
                chain_placed[chain] <= 1'b0;
            end else if (rst_n && sequencer_hit) begin
                if (allocate) begin
                    chain_kicks[chain]  <= 5'd0;
                    chain_placed[chain] <= 1'b0;
                end else if (kick) begin
                    chain_kicks[chain] <= chain_kicks[chain] + 5'd1;
                end else if (place) begin
                    chain_placed[chain] <= 1'b1;
                end
            end
        end

        // Load the payload fields
        always_ff @(posedge clk) begin
            if (rst_n && sequencer_hit) begin
                if (allocate) begin
                    chain_tag[chain]    <= allocate_tag;
                    chain_rank[chain]   <= allocate_rank;
                    chain_bucket[chain] <= allocate_bucket;
                end else if (kick) begin
                    chain_bucket[chain] <= kick_bucket;
                end else if (place) begin
                    chain_slot[chain] <= place_slot;
                end
            end
        end

        // Collect the lock entries the chain holds
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                chain_mask[chain] <= 48'd0;
            end else if (sequencer_hit && allocate) begin
                chain_mask[chain] <= allocate_mask;
            end else if (answer_hit && answer_granted) begin
                chain_mask[chain] <= chain_mask[chain] | answer_mask;
            end
        end

        assign chain_free[chain]   = chain_state[chain] == FREE;
        assign want_read[chain]    = chain_state[chain] == READ;
        assign want_lock[chain]    = chain_state[chain] == LOCK;
        assign want_unwind[chain]  = chain_state[chain] == UNWIND;
        assign want_respond[chain] = chain_state[chain] == RESPOND;

        // Every event finds the chain in the state that expects it
        assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !(sequencer_hit && allocate) || chain_state[chain] == FREE);
        assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !(sequencer_hit && claim) || chain_state[chain] == READ || chain_state[chain] == UNWIND);
        assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !(sequencer_hit && (kick || place || full || unwound)) || chain_state[chain] == ACTIVE);
        assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !answer_hit || chain_state[chain] == LOCK);
        assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !release_hit || chain_state[chain] == ANSWERED);
        assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !sent_hit || (chain_state[chain] == RESPOND && chain_outcome[chain] != OUTCOME_SILENT));
        assert property (@(posedge clk) disable iff (!block_rst_n || !$past(checks_armed, 4)) chain_kicks[chain] <= 5'd16);
    end

    // Count open chains
    always_comb begin
        open_count = 5'd0;
        for (int chain = 0; chain < 16; chain++) begin
            open_count = open_count + {4'd0, !chain_free[chain]};
        end
    end

    always_ff @(posedge clk) begin
        engine_chains <= open_count;
    end

    // One sequencer event a cycle, and an answer id inside the mask
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) $onehot0({allocate, claim, kick, place, full, unwound}));
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !answer || !answer_granted || answer_id < 6'd48);
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !allocate || (allocate_lock_a < 6'd48 && allocate_lock_b < 6'd48));

endmodule
