// Insertion engine partition

module insert_engine (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         block_rst_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [1:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [1:0]   scan_out,

    input  logic [31:0]  cfg_seed_a,
    input  logic [31:0]  cfg_seed_b,
    input  logic [4:0]   cfg_table_bits,

    // hand-off from the lanes
    input  logic         hand_valid,
    input  logic [63:0]  hand_key,
    input  logic [63:0]  hand_value,
    input  logic [13:0]  hand_tag,
    input  logic [1:0]   hand_rank,
    input  logic [23:0]  hand_bucket_a,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [23:0]  hand_bucket_b,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [5:0]   hand_lock_a,
    input  logic [5:0]   hand_lock_b,
    output logic         hand_credit,

    // chain locks
    output logic         lock_req_valid,
    output logic [1:0]   lock_req_rank,
    output logic [23:0]  lock_req_bucket,
    input  logic         lock_rsp_valid,
    input  logic         lock_rsp_granted,
    input  logic [5:0]   lock_rsp_id,
    output logic         lock_release_valid,
    output logic [47:0]  lock_release_mask,

    // rank arbiters
    output logic         mem_req_valid,
    output logic [1:0]   mem_req_rank,
    output logic         mem_req_write,
    output logic [25:0]  mem_req_addr,
    output logic [127:0] mem_req_wdata,
    output logic [3:0]   mem_req_wstrb,
    input  logic [3:0]   mem_req_credit,
    input  logic         mem_rd_valid,
    input  logic [255:0] mem_rd_data,

    // responses
    output logic         rsp_valid,
    output logic [13:0]  rsp_tag,
    output logic [2:0]   rsp_status,
    output logic [1:0]   rsp_rank,
    output logic [2:0]   rsp_slot,
    output logic [4:0]   rsp_kicks,
    input  logic         rsp_credit,

    // status
    output logic         engine_idle,
    output logic [4:0]   engine_chains,
    output logic         kick_pulse
);

    // Hold the checks for four edges after the first reset edge, since power-up values can look like a released reset
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    logic         core_reset_n;
    logic         block_reset_n;
    logic [31:0]  seed_a;
    logic [31:0]  seed_b;
    logic [4:0]   table_bits;

    logic         head_valid;
    logic [127:0] head_pair;
    logic [13:0]  head_tag;
    logic [1:0]   head_rank;
    logic [23:0]  head_bucket;
    logic [5:0]   head_lock_a;
    logic [5:0]   head_lock_b;
    logic         pop;
    logic         queue_empty;

    logic [3:0]   event_index;
    logic         allocate;
    logic         claim;
    logic         kick;
    logic [23:0]  kick_bucket;
    logic         place;
    logic [2:0]   place_slot;
    logic         full;
    logic         unwound;
    logic         answer;
    logic [3:0]   answer_index;
    logic         answer_granted;
    logic [5:0]   answer_id;
    logic         answer_sent;
    logic [3:0]   sent_index;
    logic         release_chain;
    logic [3:0]   release_index;

    logic [15:0]  chain_free;
    logic [15:0]  want_read;
    logic [15:0]  want_lock;
    logic [15:0]  want_unwind;
    logic [15:0]  want_respond;
    logic [13:0]  chain_tag [16];
    logic [1:0]   chain_rank [16];
    logic [23:0]  chain_bucket [16];
    logic [4:0]   chain_kicks [16];
    logic         chain_placed [16];
    logic [2:0]   chain_slot [16];
    logic [1:0]   chain_outcome [16];
    logic [47:0]  chain_mask [16];

    logic [3:0]   credit_ready;
    logic [3:0]   credit_home;
    logic         issue;
    logic [1:0]   issue_rank;
    logic         issue_write;
    logic [23:0]  issue_bucket;
    logic [2:0]   issue_slot;
    logic [127:0] issue_pair;

    logic         scan_start;
    logic [2:0]   victim_slot;
    logic         scan_complete;
    logic         empty_found;
    logic [2:0]   empty_slot;
    logic [127:0] victim_pair;

    assign scan_out = 2'b00;

    // Register the resets and the configuration at the edge
    always_ff @(posedge clk) begin
        core_reset_n  <= rst_n;
        block_reset_n <= block_rst_n;
        seed_a        <= cfg_seed_a;
        seed_b        <= cfg_seed_b;
        table_bits    <= cfg_table_bits;
    end

    engine_handoff_queue u_queue (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .hand_valid   (hand_valid),
        .hand_key     (hand_key),
        .hand_value   (hand_value),
        .hand_tag     (hand_tag),
        .hand_rank    (hand_rank),
        .hand_bucket_a(hand_bucket_a),
        .hand_lock_a  (hand_lock_a),
        .hand_lock_b  (hand_lock_b),
        .hand_credit  (hand_credit),
        .head_valid   (head_valid),
        .head_pair    (head_pair),
        .head_tag     (head_tag),
        .head_rank    (head_rank),
        .head_bucket  (head_bucket),
        .head_lock_a  (head_lock_a),
        .head_lock_b  (head_lock_b),
        .pop          (pop),
        .empty        (queue_empty)
    );

    engine_chain_table u_chains (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .block_rst_n    (block_reset_n),
        .event_index    (event_index),
        .allocate       (allocate),
        .allocate_tag   (head_tag),
        .allocate_rank  (head_rank),
        .allocate_bucket(head_bucket),
        .allocate_lock_a(head_lock_a),
        .allocate_lock_b(head_lock_b),
        .claim          (claim),
        .kick           (kick),
        .kick_bucket    (kick_bucket),
        .place          (place),
        .place_slot     (place_slot),
        .full           (full),
        .unwound        (unwound),
        .answer         (answer),
        .answer_index   (answer_index),
        .answer_granted (answer_granted),
        .answer_id      (answer_id),
        .answer_sent    (answer_sent),
        .sent_index     (sent_index),
        .release_chain  (release_chain),
        .release_index  (release_index),
        .chain_free     (chain_free),
        .want_read      (want_read),
        .want_lock      (want_lock),
        .want_unwind    (want_unwind),
        .want_respond   (want_respond),
        .engine_chains  (engine_chains),
        .chain_tag      (chain_tag),
        .chain_rank     (chain_rank),
        .chain_bucket   (chain_bucket),
        .chain_kicks    (chain_kicks),
        .chain_placed   (chain_placed),
        .chain_slot     (chain_slot),
        .chain_outcome  (chain_outcome),
        .chain_mask     (chain_mask)
    );

    engine_sequencer u_sequencer (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .seed_a       (seed_a),
        .seed_b       (seed_b),
        .table_bits   (table_bits),
        .chain_free   (chain_free),
        .want_read    (want_read),
        .want_unwind  (want_unwind),
        .chain_rank   (chain_rank),
        .chain_bucket (chain_bucket),
        .chain_kicks  (chain_kicks),
        .chain_placed (chain_placed),
        .chain_slot   (chain_slot),
        .event_index  (event_index),
        .allocate     (allocate),
        .claim        (claim),
        .kick         (kick),
        .kick_bucket  (kick_bucket),
        .place        (place),
        .place_slot   (place_slot),
        .full         (full),
        .unwound      (unwound),
        .head_valid   (head_valid),
        .head_pair    (head_pair),
        .pop          (pop),
        .credit_ready (credit_ready),
        .issue        (issue),
        .issue_rank   (issue_rank),
        .issue_write  (issue_write),
        .issue_bucket (issue_bucket),
        .issue_slot   (issue_slot),
        .issue_pair   (issue_pair),
        .scan_start   (scan_start),
        .victim_slot  (victim_slot),
        .scan_complete(scan_complete),
        .empty_found  (empty_found),
        .empty_slot   (empty_slot),
        .victim_pair  (victim_pair),
        .kick_pulse   (kick_pulse)
    );

    engine_bucket_scan u_scan (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .mem_rd_valid(mem_rd_valid),
        .mem_rd_data (mem_rd_data),
        .start       (scan_start),
        .victim_slot (victim_slot),
        .complete    (scan_complete),
        .empty_found (empty_found),
        .empty_slot  (empty_slot),
        .victim_pair (victim_pair)
    );

    engine_request_port u_requests (
        .clk           (clk),
        .rst_n         (core_reset_n),
        .issue         (issue),
        .issue_rank    (issue_rank),
        .issue_write   (issue_write),
        .issue_bucket  (issue_bucket),
        .issue_slot    (issue_slot),
        .issue_pair    (issue_pair),
        .credit_ready  (credit_ready),
        .credit_home   (credit_home),
        .mem_req_valid (mem_req_valid),
        .mem_req_rank  (mem_req_rank),
        .mem_req_write (mem_req_write),
        .mem_req_addr  (mem_req_addr),
        .mem_req_wdata (mem_req_wdata),
        .mem_req_wstrb (mem_req_wstrb),
        .mem_req_credit(mem_req_credit)
    );

    engine_lock_client u_locks (
        .clk             (clk),
        .rst_n           (core_reset_n),
        .want_lock       (want_lock),
        .chain_rank      (chain_rank),
        .chain_bucket    (chain_bucket),
        .lock_req_valid  (lock_req_valid),
        .lock_req_rank   (lock_req_rank),
        .lock_req_bucket (lock_req_bucket),
        .lock_rsp_valid  (lock_rsp_valid),
        .lock_rsp_granted(lock_rsp_granted),
        .lock_rsp_id     (lock_rsp_id),
        .answer          (answer),
        .answer_index    (answer_index),
        .answer_granted  (answer_granted),
        .answer_id       (answer_id)
    );

    engine_responder u_responses (
        .clk               (clk),
        .rst_n             (core_reset_n),
        .want_respond      (want_respond),
        .credit_home       (credit_home),
        .chain_tag         (chain_tag),
        .chain_rank        (chain_rank),
        .chain_kicks       (chain_kicks),
        .chain_slot        (chain_slot),
        .chain_outcome     (chain_outcome),
        .chain_mask        (chain_mask),
        .rsp_valid         (rsp_valid),
        .rsp_tag           (rsp_tag),
        .rsp_status        (rsp_status),
        .rsp_rank          (rsp_rank),
        .rsp_slot          (rsp_slot),
        .rsp_kicks         (rsp_kicks),
        .rsp_credit        (rsp_credit),
        .lock_release_valid(lock_release_valid),
        .lock_release_mask (lock_release_mask),
        .answer_sent       (answer_sent),
        .sent_index        (sent_index),
        .release_chain     (release_chain),
        .release_index     (release_index)
    );

    // Report idle only once every chain is closed and every engine write granted, so that no request
    // admitted after a core reset can pass an unwind write still waiting in an arbiter
    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            engine_idle <= 1'b0;
        end else begin
            engine_idle <= &chain_free && queue_empty && &credit_home;
        end
    end

    // The seeds reach the hash flops through a long chain, which relies on configuration holding while chains are open
    assert property (@(posedge clk) disable iff (!core_reset_n || !$past(checks_armed, 4)) engine_idle || (seed_a == cfg_seed_a && seed_b == cfg_seed_b && table_bits == cfg_table_bits));

endmodule
