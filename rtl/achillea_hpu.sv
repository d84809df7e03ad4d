// Achillea-HPU top level

module achillea_hpu #(
    parameter int LOCK_DEPTH = 42
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         mgmt_clk,
    input  logic         mgmt_rst_n,

    input  logic         host_req_valid,
    output logic         host_req_ready,
    input  logic [143:0] host_req_data,
    output logic         host_rsp_valid,
    input  logic         host_rsp_ready,
    output logic [95:0]  host_rsp_data,

    output logic         rank0_req_valid,
    input  logic         rank0_req_ready,
    output logic         rank0_req_write,
    output logic [25:0]  rank0_req_addr,
    output logic [255:0] rank0_req_wdata,
    output logic [3:0]   rank0_req_wstrb,
    input  logic         rank0_rd_valid,
    output logic         rank0_rd_ready,
    input  logic [255:0] rank0_rd_data,

    output logic         rank1_req_valid,
    input  logic         rank1_req_ready,
    output logic         rank1_req_write,
    output logic [25:0]  rank1_req_addr,
    output logic [255:0] rank1_req_wdata,
    output logic [3:0]   rank1_req_wstrb,
    input  logic         rank1_rd_valid,
    output logic         rank1_rd_ready,
    input  logic [255:0] rank1_rd_data,

    output logic         rank2_req_valid,
    input  logic         rank2_req_ready,
    output logic         rank2_req_write,
    output logic [25:0]  rank2_req_addr,
    output logic [255:0] rank2_req_wdata,
    output logic [3:0]   rank2_req_wstrb,
    input  logic         rank2_rd_valid,
    output logic         rank2_rd_ready,
    input  logic [255:0] rank2_rd_data,

    output logic         rank3_req_valid,
    input  logic         rank3_req_ready,
    output logic         rank3_req_write,
    output logic [25:0]  rank3_req_addr,
    output logic [255:0] rank3_req_wdata,
    output logic [3:0]   rank3_req_wstrb,
    input  logic         rank3_rd_valid,
    output logic         rank3_rd_ready,
    input  logic [255:0] rank3_rd_data,

    input  logic         pt_in_valid,
    input  logic [575:0] pt_in_data,
    output logic         pt_out_valid,
    output logic [575:0] pt_out_data,

    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // Synchronize the resets
    // The top's own units take the core reset one stage early and each holds its own copy of the last stage, so
    // that no single flop drives the reset across the die.
    logic core_rst_n;
    logic core_rst_early_n;
    logic mgmt_side_rst_n;
    logic mgmt_rst_clk_n;
    logic block_rst_n;

    hpu_reset_sync u_core_reset_sync (
        .clk        (clk),
        .async_rst_n(rst_n),
        .early_rst_n(core_rst_early_n),
        .sync_rst_n (core_rst_n)
    );

    hpu_reset_sync u_mgmt_reset_sync (
        .clk        (mgmt_clk),
        .async_rst_n(mgmt_rst_n),
        .early_rst_n(),
        .sync_rst_n (mgmt_side_rst_n)
    );

    hpu_reset_sync u_mgmt_core_reset_sync (
        .clk        (clk),
        .async_rst_n(mgmt_rst_n),
        .early_rst_n(),
        .sync_rst_n (mgmt_rst_clk_n)
    );

    // Assert the block reset only while both domains are in reset
    always_ff @(posedge clk) begin
        block_rst_n <= core_rst_n | mgmt_rst_clk_n;
    end

    // Top chains are stitched after synthesis
    assign scan_out[15:10] = '0;

    // Lane and engine channels
    logic [3:0]             lane_disp_valid;
    logic [3:0][203:0]      lane_disp_data;
    logic [3:0]             lane_disp_credit;
    logic [3:0]             lane_mem_req_valid;
    logic [3:0]             lane_mem_req_write;
    logic [3:0][25:0]       lane_mem_req_addr;
    logic [3:0][127:0]      lane_mem_req_wdata;
    logic [3:0][3:0]        lane_mem_req_wstrb;
    logic [3:0]             lane_mem_req_credit;
    logic [3:0]             lane_mem_rd_valid;
    logic [3:0][255:0]      lane_mem_rd_data;
    logic [3:0]             lane_rsp_valid;
    logic [3:0][88:0]       lane_rsp_result;
    logic [3:0]             lane_rsp_credit;
    logic [3:0]             lane_hand_valid;
    logic [3:0][201:0]      lane_hand_data;
    logic [3:0]             lane_hand_credit;
    logic [3:0][1:0]        lane_release_valid;
    logic [3:0][1:0][5:0]   lane_release_lock_a;
    logic [3:0][1:0][5:0]   lane_release_lock_b;

    logic                   engine_hand_valid;
    logic [201:0]           engine_hand_data;
    logic [1:0]             engine_hand_rank;
    logic                   engine_hand_credit;
    logic                   engine_lock_req_valid;
    logic [1:0]             engine_lock_req_rank;
    logic [23:0]            engine_lock_req_bucket;
    logic                   engine_lock_rsp_valid;
    logic                   engine_lock_rsp_granted;
    logic [5:0]             engine_lock_rsp_id;
    logic                   engine_release_valid;
    logic [47:0]            engine_release_mask;
    logic                   engine_mem_req_valid;
    logic [1:0]             engine_mem_req_rank;
    logic                   engine_mem_req_write;
    logic [25:0]            engine_mem_req_addr;
    logic [127:0]           engine_mem_req_wdata;
    logic [3:0]             engine_mem_req_wstrb;
    logic [3:0]             engine_mem_req_credit;
    logic                   engine_mem_rd_valid;
    logic [255:0]           engine_mem_rd_data;
    logic                   engine_rsp_valid;
    logic [13:0]            engine_rsp_tag;
    logic [2:0]             engine_rsp_status;
    logic [1:0]             engine_rsp_rank;
    logic [2:0]             engine_rsp_slot;
    logic [4:0]             engine_rsp_kicks;
    logic                   engine_rsp_credit;
    logic                   engine_idle;
    logic [4:0]             engine_chains;
    logic                   engine_kick_pulse;

    logic [3:0]             rank_engine_req_valid;
    logic                   rank_engine_req_write;
    logic [25:0]            rank_engine_req_addr;
    logic [127:0]           rank_engine_req_wdata;
    logic [3:0]             rank_engine_req_wstrb;
    logic [3:0]             rank_engine_rd_valid;
    logic [3:0][255:0]      rank_engine_rd_data;
    logic [3:0]             rank_stale_drain;

    // Configuration
    logic                   cfg_enable;
    logic [31:0]            cfg_seed_a;
    logic [31:0]            cfg_seed_b;
    logic [4:0]             cfg_table_bits;

    // Host port
    logic                   front_valid;
    logic [143:0]           front_data;
    logic                   front_ready;
    logic                   result_valid;
    logic [95:0]            result_data;
    logic                   result_ready;
    logic                   recovering;
    logic                   host_port_empty;

    hpu_host_port u_host_port (
        .clk           (clk),
        .rst_n         (core_rst_early_n),
        .test_mode     (test_mode),
        .host_req_valid(host_req_valid),
        .host_req_ready(host_req_ready),
        .host_req_data (host_req_data),
        .host_rsp_valid(host_rsp_valid),
        .host_rsp_ready(host_rsp_ready),
        .host_rsp_data (host_rsp_data),
        .enable        (cfg_enable),
        .engine_idle   (engine_idle),
        .stale_drain   (|rank_stale_drain),
        .req_valid     (front_valid),
        .req_data      (front_data),
        .req_ready     (front_ready),
        .rsp_valid     (result_valid),
        .rsp_data      (result_data),
        .rsp_ready     (result_ready),
        .recovering    (recovering),
        .empty         (host_port_empty)
    );

    // Hash stage
    logic                   hash_valid;
    logic                   hash_reject;
    logic [63:0]            hash_key;
    logic [63:0]            hash_value;
    logic [1:0]             hash_opcode;
    logic [13:0]            hash_tag;
    logic [1:0]             hash_rank;
    logic [23:0]            hash_bucket_a;
    logic [23:0]            hash_bucket_b;
    logic                   hash_taken;
    logic                   lock_taken;
    logic                   reject_ready;

    hpu_hash_stage u_hash_stage (
        .clk         (clk),
        .rst_n       (core_rst_early_n),
        .test_mode   (test_mode),
        .seed_a      (cfg_seed_a),
        .seed_b      (cfg_seed_b),
        .table_bits  (cfg_table_bits),
        .in_valid    (front_valid),
        .in_data     (front_data),
        .in_ready    (front_ready),
        .out_valid   (hash_valid),
        .out_reject  (hash_reject),
        .out_key     (hash_key),
        .out_value   (hash_value),
        .out_opcode  (hash_opcode),
        .out_tag     (hash_tag),
        .out_rank    (hash_rank),
        .out_bucket_a(hash_bucket_a),
        .out_bucket_b(hash_bucket_b),
        .out_taken   (hash_taken)
    );

    assign hash_taken = hash_reject ? reject_ready : lock_taken;

    // Lock stage
    logic [3:0]             release_valid;
    logic [3:0][5:0]        release_lock_a;
    logic [3:0][5:0]        release_lock_b;
    logic [3:0]             lane_room;
    logic                   disp_load;
    logic                   disp_push;
    logic [1:0]             disp_lane;
    logic [203:0]           disp_data;
    logic                   lock_wait_pulse;
    logic [5:0]             lock_entries_in_use;
    logic [2:0]             lock_wait_entries;
    logic                   lock_empty;

    hpu_lock_table #(
        .LOCK_DEPTH(LOCK_DEPTH)
    ) u_lock_table (
        .clk                 (clk),
        .rst_n               (core_rst_early_n),
        .test_mode           (test_mode),
        .new_valid           (hash_valid & !hash_reject),
        .new_key             (hash_key),
        .new_value           (hash_value),
        .new_opcode          (hash_opcode),
        .new_tag             (hash_tag),
        .new_rank            (hash_rank),
        .new_bucket_a        (hash_bucket_a),
        .new_bucket_b        (hash_bucket_b),
        .new_taken           (lock_taken),
        .chain_req_valid     (engine_lock_req_valid),
        .chain_req_rank      (engine_lock_req_rank),
        .chain_req_bucket    (engine_lock_req_bucket),
        .chain_rsp_valid     (engine_lock_rsp_valid),
        .chain_rsp_granted   (engine_lock_rsp_granted),
        .chain_rsp_id        (engine_lock_rsp_id),
        .release_valid       (release_valid),
        .release_lock_a      (release_lock_a),
        .release_lock_b      (release_lock_b),
        .engine_release_valid(engine_release_valid),
        .engine_release_mask (engine_release_mask),
        .lane_room           (lane_room),
        .disp_load           (disp_load),
        .disp_push           (disp_push),
        .disp_lane           (disp_lane),
        .disp_data           (disp_data),
        .wait_pulse          (lock_wait_pulse),
        .entries_in_use      (lock_entries_in_use),
        .wait_entries        (lock_wait_entries),
        .empty               (lock_empty)
    );

    // Dispatch bus
    logic [203:0]           near_disp_data;
    logic [203:0]           far_disp_data;
    logic [3:0]             spine_disp_credit;
    logic                   dispatch_empty;

    hpu_dispatch u_dispatch (
        .clk        (clk),
        .rst_n      (core_rst_early_n),
        .test_mode  (test_mode),
        .disp_load  (disp_load),
        .disp_push  (disp_push),
        .disp_lane  (disp_lane),
        .disp_data  (disp_data),
        .lane_room  (lane_room),
        .lane_valid (lane_disp_valid),
        .near_data  (near_disp_data),
        .far_data   (far_disp_data),
        .lane_credit(spine_disp_credit),
        .empty      (dispatch_empty)
    );

    assign lane_disp_data[0] = near_disp_data;
    assign lane_disp_data[1] = near_disp_data;
    assign lane_disp_data[2] = far_disp_data;
    assign lane_disp_data[3] = far_disp_data;

    // Releases and dispatch credits, merged by lane pair
    hpu_release_merge #(
        .FAR(1'b0)
    ) u_release_west (
        .clk                (clk),
        .rst_n              (core_rst_early_n),
        .test_mode          (test_mode),
        .lane_release_valid (lane_release_valid[1:0]),
        .lane_release_lock_a(lane_release_lock_a[1:0]),
        .lane_release_lock_b(lane_release_lock_b[1:0]),
        .release_valid      (release_valid[1:0]),
        .release_lock_a     (release_lock_a[1:0]),
        .release_lock_b     (release_lock_b[1:0]),
        .disp_credit_in     (lane_disp_credit[1:0]),
        .disp_credit        (spine_disp_credit[1:0])
    );

    hpu_release_merge #(
        .FAR(1'b1)
    ) u_release_east (
        .clk                (clk),
        .rst_n              (core_rst_early_n),
        .test_mode          (test_mode),
        .lane_release_valid (lane_release_valid[3:2]),
        .lane_release_lock_a(lane_release_lock_a[3:2]),
        .lane_release_lock_b(lane_release_lock_b[3:2]),
        .release_valid      (release_valid[3:2]),
        .release_lock_a     (release_lock_a[3:2]),
        .release_lock_b     (release_lock_b[3:2]),
        .disp_credit_in     (lane_disp_credit[3:2]),
        .disp_credit        (spine_disp_credit[3:2])
    );

    // Results, merged by lane pair in place of the spine register
    logic [1:0]             pair_rsp_valid;
    logic [1:0][88:0]       pair_rsp_result;
    logic [1:0]             pair_rsp_lane;
    logic [3:0]             arbiter_rsp_credit;
    logic                   result_west_empty;
    logic                   result_east_empty;

    hpu_result_merge #(
        .FAR(1'b0)
    ) u_result_west (
        .clk        (clk),
        .rst_n      (core_rst_early_n),
        .test_mode  (test_mode),
        .lane_valid (lane_rsp_valid[1:0]),
        .lane_result(lane_rsp_result[1:0]),
        .lane_credit(lane_rsp_credit[1:0]),
        .out_valid  (pair_rsp_valid[0]),
        .out_result (pair_rsp_result[0]),
        .out_lane   (pair_rsp_lane[0]),
        .credit_in  (arbiter_rsp_credit[1:0]),
        .empty      (result_west_empty)
    );

    hpu_result_merge #(
        .FAR(1'b1)
    ) u_result_east (
        .clk        (clk),
        .rst_n      (core_rst_early_n),
        .test_mode  (test_mode),
        .lane_valid (lane_rsp_valid[3:2]),
        .lane_result(lane_rsp_result[3:2]),
        .lane_credit(lane_rsp_credit[3:2]),
        .out_valid  (pair_rsp_valid[1]),
        .out_result (pair_rsp_result[1]),
        .out_lane   (pair_rsp_lane[1]),
        .credit_in  (arbiter_rsp_credit[3:2]),
        .empty      (result_east_empty)
    );

    // Response arbiter
    logic                   response_empty;

    hpu_response_arbiter u_response_arbiter (
        .clk          (clk),
        .rst_n        (core_rst_early_n),
        .test_mode    (test_mode),
        .pair_valid   (pair_rsp_valid),
        .pair_result  (pair_rsp_result),
        .pair_lane    (pair_rsp_lane),
        .lane_credit  (arbiter_rsp_credit),
        .engine_valid (engine_rsp_valid),
        .engine_tag   (engine_rsp_tag),
        .engine_status(engine_rsp_status),
        .engine_rank  (engine_rsp_rank),
        .engine_slot  (engine_rsp_slot),
        .engine_kicks (engine_rsp_kicks),
        .engine_credit(engine_rsp_credit),
        .reject_valid (hash_valid & hash_reject),
        .reject_tag   (hash_tag),
        .reject_ready (reject_ready),
        .out_valid    (result_valid),
        .out_data     (result_data),
        .out_ready    (result_ready),
        .empty        (response_empty)
    );

    // Hand-offs, merged by lane pair and then at the engine
    logic [1:0]             pair_hand_valid;
    logic [1:0][201:0]      pair_hand_data;
    logic [1:0]             pair_hand_lane;
    logic [1:0]             pair_hand_take;
    logic                   merge_empty;

    hpu_handoff_pair u_handoff_west (
        .clk        (clk),
        .rst_n      (core_rst_early_n),
        .lane_valid (lane_hand_valid[1:0]),
        .lane_data  (lane_hand_data[1:0]),
        .lane_credit(lane_hand_credit[1:0]),
        .out_valid  (pair_hand_valid[0]),
        .out_data   (pair_hand_data[0]),
        .out_lane   (pair_hand_lane[0]),
        .out_take   (pair_hand_take[0])
    );

    hpu_handoff_pair u_handoff_east (
        .clk        (clk),
        .rst_n      (core_rst_early_n),
        .lane_valid (lane_hand_valid[3:2]),
        .lane_data  (lane_hand_data[3:2]),
        .lane_credit(lane_hand_credit[3:2]),
        .out_valid  (pair_hand_valid[1]),
        .out_data   (pair_hand_data[1]),
        .out_lane   (pair_hand_lane[1]),
        .out_take   (pair_hand_take[1])
    );

    hpu_handoff_merge u_handoff_merge (
        .clk        (clk),
        .rst_n      (core_rst_early_n),
        .test_mode  (test_mode),
        .pair_valid (pair_hand_valid),
        .pair_data  (pair_hand_data),
        .pair_lane  (pair_hand_lane),
        .pair_take  (pair_hand_take),
        .out_valid  (engine_hand_valid),
        .out_data   (engine_hand_data),
        .out_rank   (engine_hand_rank),
        .out_credit (engine_hand_credit),
        .empty      (merge_empty)
    );

    // Engine read returns, merged by rank pair in the south strip
    logic [1:0]             pair_engine_rd_valid;
    logic [1:0][255:0]      pair_engine_rd_data;

    hpu_read_merge u_read_merge_west (
        .clk      (clk),
        .rst_n    (core_rst_early_n),
        .in_valid (rank_engine_rd_valid[1:0]),
        .in_data  (rank_engine_rd_data[1:0]),
        .out_valid(pair_engine_rd_valid[0]),
        .out_data (pair_engine_rd_data[0])
    );

    hpu_read_merge u_read_merge_east (
        .clk      (clk),
        .rst_n    (core_rst_early_n),
        .in_valid (rank_engine_rd_valid[3:2]),
        .in_data  (rank_engine_rd_data[3:2]),
        .out_valid(pair_engine_rd_valid[1]),
        .out_data (pair_engine_rd_data[1])
    );

    // Engine memory bus
    hpu_engine_bus u_engine_bus (
        .clk             (clk),
        .rst_n           (core_rst_early_n),
        .test_mode       (test_mode),
        .engine_req_valid(engine_mem_req_valid),
        .engine_req_rank (engine_mem_req_rank),
        .engine_req_write(engine_mem_req_write),
        .engine_req_addr (engine_mem_req_addr),
        .engine_req_wdata(engine_mem_req_wdata),
        .engine_req_wstrb(engine_mem_req_wstrb),
        .rank_req_valid  (rank_engine_req_valid),
        .rank_req_write  (rank_engine_req_write),
        .rank_req_addr   (rank_engine_req_addr),
        .rank_req_wdata  (rank_engine_req_wdata),
        .rank_req_wstrb  (rank_engine_req_wstrb),
        .pair_rd_valid   (pair_engine_rd_valid),
        .pair_rd_data    (pair_engine_rd_data),
        .engine_rd_valid (engine_mem_rd_valid),
        .engine_rd_data  (engine_mem_rd_data)
    );

    // Register port and configuration
    logic                   access;
    logic                   access_write;
    logic [5:0]             access_word;
    logic [31:0]            access_wdata;
    logic [31:0]            access_rdata;
    logic                   idle;

    hpu_register_port u_register_port (
        .mgmt_clk      (mgmt_clk),
        .mgmt_rst_n    (mgmt_side_rst_n),
        .clk           (clk),
        .mgmt_rst_clk_n(mgmt_rst_clk_n),
        .core_rst_n    (core_rst_n),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .access        (access),
        .access_write  (access_write),
        .access_word   (access_word),
        .access_wdata  (access_wdata),
        .access_rdata  (access_rdata)
    );

    // Hold idle low while a granted request waits at a rank port
    // A grant stands in the arbiter's port register until the controller takes it, and the skid buffer fills only
    // behind a held port register, so the four port valids cover every granted request. The lock entries and the
    // engine's credits cover the requests that are not yet granted.
    logic rank_requests_waiting;

    assign rank_requests_waiting = rank0_req_valid || rank1_req_valid || rank2_req_valid || rank3_req_valid;

    assign idle = host_port_empty && !hash_valid && lock_empty && dispatch_empty && lane_disp_valid == '0
               && result_west_empty && result_east_empty && response_empty && merge_empty && engine_idle && !recovering
               && !rank_requests_waiting;

    hpu_config u_config (
        .clk            (clk),
        .core_rst_n     (core_rst_n),
        .block_rst_n    (block_rst_n),
        .test_mode      (test_mode),
        .access         (access),
        .access_write   (access_write),
        .access_word    (access_word),
        .access_wdata   (access_wdata),
        .access_rdata   (access_rdata),
        .request_event  (host_req_valid & host_req_ready),
        .request_opcode (host_req_data[15:14]),
        .response_event (host_rsp_valid & host_rsp_ready),
        .response_status(host_rsp_data[17:15]),
        .wait_pulse     (lock_wait_pulse),
        .kick_pulse     (engine_kick_pulse),
        .idle           (idle),
        .entries_in_use (lock_entries_in_use),
        .wait_entries   (lock_wait_entries),
        .open_chains    (engine_chains),
        .enable         (cfg_enable),
        .seed_a         (cfg_seed_a),
        .seed_b         (cfg_seed_b),
        .table_bits     (cfg_table_bits)
    );

    // Partitions
    probe_lane u_lane0 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[0+:2]),
        .scan_out        (scan_out[0+:2]),
        .disp_valid      (lane_disp_valid[0]),
        .disp_key        (lane_disp_data[0][203:140]),
        .disp_value      (lane_disp_data[0][139:76]),
        .disp_opcode     (lane_disp_data[0][75:74]),
        .disp_tag        (lane_disp_data[0][73:60]),
        .disp_bucket_a   (lane_disp_data[0][59:36]),
        .disp_bucket_b   (lane_disp_data[0][35:12]),
        .disp_lock_a     (lane_disp_data[0][11:6]),
        .disp_lock_b     (lane_disp_data[0][5:0]),
        .disp_credit     (lane_disp_credit[0]),
        .mem_req_valid   (lane_mem_req_valid[0]),
        .mem_req_write   (lane_mem_req_write[0]),
        .mem_req_addr    (lane_mem_req_addr[0]),
        .mem_req_wdata   (lane_mem_req_wdata[0]),
        .mem_req_wstrb   (lane_mem_req_wstrb[0]),
        .mem_req_credit  (lane_mem_req_credit[0]),
        .mem_rd_valid    (lane_mem_rd_valid[0]),
        .mem_rd_data     (lane_mem_rd_data[0]),
        .rsp_valid       (lane_rsp_valid[0]),
        .rsp_value       (lane_rsp_result[0][88:25]),
        .rsp_tag         (lane_rsp_result[0][24:11]),
        .rsp_status      (lane_rsp_result[0][10:8]),
        .rsp_way         (lane_rsp_result[0][7]),
        .rsp_slot        (lane_rsp_result[0][6:4]),
        .rsp_occupancy   (lane_rsp_result[0][3:0]),
        .rsp_credit      (lane_rsp_credit[0]),
        .hand_valid      (lane_hand_valid[0]),
        .hand_key        (lane_hand_data[0][201:138]),
        .hand_value      (lane_hand_data[0][137:74]),
        .hand_tag        (lane_hand_data[0][73:60]),
        .hand_bucket_a   (lane_hand_data[0][59:36]),
        .hand_bucket_b   (lane_hand_data[0][35:12]),
        .hand_lock_a     (lane_hand_data[0][11:6]),
        .hand_lock_b     (lane_hand_data[0][5:0]),
        .hand_credit     (lane_hand_credit[0]),
        .rel_read_valid  (lane_release_valid[0][0]),
        .rel_read_lock_a (lane_release_lock_a[0][0]),
        .rel_read_lock_b (lane_release_lock_b[0][0]),
        .rel_done_valid  (lane_release_valid[0][1]),
        .rel_done_lock_a (lane_release_lock_a[0][1]),
        .rel_done_lock_b (lane_release_lock_b[0][1])
    );

    probe_lane u_lane1 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[2+:2]),
        .scan_out        (scan_out[2+:2]),
        .disp_valid      (lane_disp_valid[1]),
        .disp_key        (lane_disp_data[1][203:140]),
        .disp_value      (lane_disp_data[1][139:76]),
        .disp_opcode     (lane_disp_data[1][75:74]),
        .disp_tag        (lane_disp_data[1][73:60]),
        .disp_bucket_a   (lane_disp_data[1][59:36]),
        .disp_bucket_b   (lane_disp_data[1][35:12]),
        .disp_lock_a     (lane_disp_data[1][11:6]),
        .disp_lock_b     (lane_disp_data[1][5:0]),
        .disp_credit     (lane_disp_credit[1]),
        .mem_req_valid   (lane_mem_req_valid[1]),
        .mem_req_write   (lane_mem_req_write[1]),
        .mem_req_addr    (lane_mem_req_addr[1]),
        .mem_req_wdata   (lane_mem_req_wdata[1]),
        .mem_req_wstrb   (lane_mem_req_wstrb[1]),
        .mem_req_credit  (lane_mem_req_credit[1]),
        .mem_rd_valid    (lane_mem_rd_valid[1]),
        .mem_rd_data     (lane_mem_rd_data[1]),
        .rsp_valid       (lane_rsp_valid[1]),
        .rsp_value       (lane_rsp_result[1][88:25]),
        .rsp_tag         (lane_rsp_result[1][24:11]),
        .rsp_status      (lane_rsp_result[1][10:8]),
        .rsp_way         (lane_rsp_result[1][7]),
        .rsp_slot        (lane_rsp_result[1][6:4]),
        .rsp_occupancy   (lane_rsp_result[1][3:0]),
        .rsp_credit      (lane_rsp_credit[1]),
        .hand_valid      (lane_hand_valid[1]),
        .hand_key        (lane_hand_data[1][201:138]),
        .hand_value      (lane_hand_data[1][137:74]),
        .hand_tag        (lane_hand_data[1][73:60]),
        .hand_bucket_a   (lane_hand_data[1][59:36]),
        .hand_bucket_b   (lane_hand_data[1][35:12]),
        .hand_lock_a     (lane_hand_data[1][11:6]),
        .hand_lock_b     (lane_hand_data[1][5:0]),
        .hand_credit     (lane_hand_credit[1]),
        .rel_read_valid  (lane_release_valid[1][0]),
        .rel_read_lock_a (lane_release_lock_a[1][0]),
        .rel_read_lock_b (lane_release_lock_b[1][0]),
        .rel_done_valid  (lane_release_valid[1][1]),
        .rel_done_lock_a (lane_release_lock_a[1][1]),
        .rel_done_lock_b (lane_release_lock_b[1][1])
    );

    probe_lane u_lane2 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[6+:2]),
        .scan_out        (scan_out[6+:2]),
        .disp_valid      (lane_disp_valid[2]),
        .disp_key        (lane_disp_data[2][203:140]),
        .disp_value      (lane_disp_data[2][139:76]),
        .disp_opcode     (lane_disp_data[2][75:74]),
        .disp_tag        (lane_disp_data[2][73:60]),
        .disp_bucket_a   (lane_disp_data[2][59:36]),
        .disp_bucket_b   (lane_disp_data[2][35:12]),
        .disp_lock_a     (lane_disp_data[2][11:6]),
        .disp_lock_b     (lane_disp_data[2][5:0]),
        .disp_credit     (lane_disp_credit[2]),
        .mem_req_valid   (lane_mem_req_valid[2]),
        .mem_req_write   (lane_mem_req_write[2]),
        .mem_req_addr    (lane_mem_req_addr[2]),
        .mem_req_wdata   (lane_mem_req_wdata[2]),
        .mem_req_wstrb   (lane_mem_req_wstrb[2]),
        .mem_req_credit  (lane_mem_req_credit[2]),
        .mem_rd_valid    (lane_mem_rd_valid[2]),
        .mem_rd_data     (lane_mem_rd_data[2]),
        .rsp_valid       (lane_rsp_valid[2]),
        .rsp_value       (lane_rsp_result[2][88:25]),
        .rsp_tag         (lane_rsp_result[2][24:11]),
        .rsp_status      (lane_rsp_result[2][10:8]),
        .rsp_way         (lane_rsp_result[2][7]),
        .rsp_slot        (lane_rsp_result[2][6:4]),
        .rsp_occupancy   (lane_rsp_result[2][3:0]),
        .rsp_credit      (lane_rsp_credit[2]),
        .hand_valid      (lane_hand_valid[2]),
        .hand_key        (lane_hand_data[2][201:138]),
        .hand_value      (lane_hand_data[2][137:74]),
        .hand_tag        (lane_hand_data[2][73:60]),
        .hand_bucket_a   (lane_hand_data[2][59:36]),
        .hand_bucket_b   (lane_hand_data[2][35:12]),
        .hand_lock_a     (lane_hand_data[2][11:6]),
        .hand_lock_b     (lane_hand_data[2][5:0]),
        .hand_credit     (lane_hand_credit[2]),
        .rel_read_valid  (lane_release_valid[2][0]),
        .rel_read_lock_a (lane_release_lock_a[2][0]),
        .rel_read_lock_b (lane_release_lock_b[2][0]),
        .rel_done_valid  (lane_release_valid[2][1]),
        .rel_done_lock_a (lane_release_lock_a[2][1]),
        .rel_done_lock_b (lane_release_lock_b[2][1])
    );

    probe_lane u_lane3 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[8+:2]),
        .scan_out        (scan_out[8+:2]),
        .disp_valid      (lane_disp_valid[3]),
        .disp_key        (lane_disp_data[3][203:140]),
        .disp_value      (lane_disp_data[3][139:76]),
        .disp_opcode     (lane_disp_data[3][75:74]),
        .disp_tag        (lane_disp_data[3][73:60]),
        .disp_bucket_a   (lane_disp_data[3][59:36]),
        .disp_bucket_b   (lane_disp_data[3][35:12]),
        .disp_lock_a     (lane_disp_data[3][11:6]),
        .disp_lock_b     (lane_disp_data[3][5:0]),
        .disp_credit     (lane_disp_credit[3]),
        .mem_req_valid   (lane_mem_req_valid[3]),
        .mem_req_write   (lane_mem_req_write[3]),
        .mem_req_addr    (lane_mem_req_addr[3]),
        .mem_req_wdata   (lane_mem_req_wdata[3]),
        .mem_req_wstrb   (lane_mem_req_wstrb[3]),
        .mem_req_credit  (lane_mem_req_credit[3]),
        .mem_rd_valid    (lane_mem_rd_valid[3]),
        .mem_rd_data     (lane_mem_rd_data[3]),
        .rsp_valid       (lane_rsp_valid[3]),
        .rsp_value       (lane_rsp_result[3][88:25]),
        .rsp_tag         (lane_rsp_result[3][24:11]),
        .rsp_status      (lane_rsp_result[3][10:8]),
        .rsp_way         (lane_rsp_result[3][7]),
        .rsp_slot        (lane_rsp_result[3][6:4]),
        .rsp_occupancy   (lane_rsp_result[3][3:0]),
        .rsp_credit      (lane_rsp_credit[3]),
        .hand_valid      (lane_hand_valid[3]),
        .hand_key        (lane_hand_data[3][201:138]),
        .hand_value      (lane_hand_data[3][137:74]),
        .hand_tag        (lane_hand_data[3][73:60]),
        .hand_bucket_a   (lane_hand_data[3][59:36]),
        .hand_bucket_b   (lane_hand_data[3][35:12]),
        .hand_lock_a     (lane_hand_data[3][11:6]),
        .hand_lock_b     (lane_hand_data[3][5:0]),
        .hand_credit     (lane_hand_credit[3]),
        .rel_read_valid  (lane_release_valid[3][0]),
        .rel_read_lock_a (lane_release_lock_a[3][0]),
        .rel_read_lock_b (lane_release_lock_b[3][0]),
        .rel_done_valid  (lane_release_valid[3][1]),
        .rel_done_lock_a (lane_release_lock_a[3][1]),
        .rel_done_lock_b (lane_release_lock_b[3][1])
    );

    insert_engine u_insert (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .block_rst_n       (block_rst_n),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[5:4]),
        .scan_out          (scan_out[5:4]),
        .cfg_seed_a        (cfg_seed_a),
        .cfg_seed_b        (cfg_seed_b),
        .cfg_table_bits    (cfg_table_bits),
        .hand_valid        (engine_hand_valid),
        .hand_key          (engine_hand_data[201:138]),
        .hand_value        (engine_hand_data[137:74]),
        .hand_tag          (engine_hand_data[73:60]),
        .hand_rank         (engine_hand_rank),
        .hand_bucket_a     (engine_hand_data[59:36]),
        .hand_bucket_b     (engine_hand_data[35:12]),
        .hand_lock_a       (engine_hand_data[11:6]),
        .hand_lock_b       (engine_hand_data[5:0]),
        .hand_credit       (engine_hand_credit),
        .lock_req_valid    (engine_lock_req_valid),
        .lock_req_rank     (engine_lock_req_rank),
        .lock_req_bucket   (engine_lock_req_bucket),
        .lock_rsp_valid    (engine_lock_rsp_valid),
        .lock_rsp_granted  (engine_lock_rsp_granted),
        .lock_rsp_id       (engine_lock_rsp_id),
        .lock_release_valid(engine_release_valid),
        .lock_release_mask (engine_release_mask),
        .mem_req_valid     (engine_mem_req_valid),
        .mem_req_rank      (engine_mem_req_rank),
        .mem_req_write     (engine_mem_req_write),
        .mem_req_addr      (engine_mem_req_addr),
        .mem_req_wdata     (engine_mem_req_wdata),
        .mem_req_wstrb     (engine_mem_req_wstrb),
        .mem_req_credit    (engine_mem_req_credit),
        .mem_rd_valid      (engine_mem_rd_valid),
        .mem_rd_data       (engine_mem_rd_data),
        .rsp_valid         (engine_rsp_valid),
        .rsp_tag           (engine_rsp_tag),
        .rsp_status        (engine_rsp_status),
        .rsp_rank          (engine_rsp_rank),
        .rsp_slot          (engine_rsp_slot),
        .rsp_kicks         (engine_rsp_kicks),
        .rsp_credit        (engine_rsp_credit),
        .engine_idle       (engine_idle),
        .engine_chains     (engine_chains),
        .kick_pulse        (engine_kick_pulse)
    );

    // Rank arbiters
    hpu_rank_arbiter u_rank_arbiter0 (
        .clk              (clk),
        .test_mode        (test_mode),
        .rst_n            (core_rst_early_n),
        .block_rst_n      (block_rst_n),
        .lane_req_valid   (lane_mem_req_valid[0]),
        .lane_req_write   (lane_mem_req_write[0]),
        .lane_req_addr    (lane_mem_req_addr[0]),
        .lane_req_wdata   (lane_mem_req_wdata[0]),
        .lane_req_wstrb   (lane_mem_req_wstrb[0]),
        .lane_req_credit  (lane_mem_req_credit[0]),
        .lane_rd_valid    (lane_mem_rd_valid[0]),
        .lane_rd_data     (lane_mem_rd_data[0]),
        .engine_req_valid (rank_engine_req_valid[0]),
        .engine_req_write (rank_engine_req_write),
        .engine_req_addr  (rank_engine_req_addr),
        .engine_req_wdata (rank_engine_req_wdata),
        .engine_req_wstrb (rank_engine_req_wstrb),
        .engine_req_credit(engine_mem_req_credit[0]),
        .engine_rd_valid  (rank_engine_rd_valid[0]),
        .engine_rd_data   (rank_engine_rd_data[0]),
        .stale_drain      (rank_stale_drain[0]),
        .req_valid        (rank0_req_valid),
        .req_ready        (rank0_req_ready),
        .req_write        (rank0_req_write),
        .req_addr         (rank0_req_addr),
        .req_wdata        (rank0_req_wdata),
        .req_wstrb        (rank0_req_wstrb),
        .rd_valid         (rank0_rd_valid),
        .rd_ready         (rank0_rd_ready),
        .rd_data          (rank0_rd_data)
    );

    hpu_rank_arbiter u_rank_arbiter1 (
        .clk              (clk),
        .test_mode        (test_mode),
        .rst_n            (core_rst_early_n),
        .block_rst_n      (block_rst_n),
        .lane_req_valid   (lane_mem_req_valid[1]),
        .lane_req_write   (lane_mem_req_write[1]),
        .lane_req_addr    (lane_mem_req_addr[1]),
        .lane_req_wdata   (lane_mem_req_wdata[1]),
        .lane_req_wstrb   (lane_mem_req_wstrb[1]),
        .lane_req_credit  (lane_mem_req_credit[1]),
        .lane_rd_valid    (lane_mem_rd_valid[1]),
        .lane_rd_data     (lane_mem_rd_data[1]),
        .engine_req_valid (rank_engine_req_valid[1]),
        .engine_req_write (rank_engine_req_write),
        .engine_req_addr  (rank_engine_req_addr),
        .engine_req_wdata (rank_engine_req_wdata),
        .engine_req_wstrb (rank_engine_req_wstrb),
        .engine_req_credit(engine_mem_req_credit[1]),
        .engine_rd_valid  (rank_engine_rd_valid[1]),
        .engine_rd_data   (rank_engine_rd_data[1]),
        .stale_drain      (rank_stale_drain[1]),
        .req_valid        (rank1_req_valid),
        .req_ready        (rank1_req_ready),
        .req_write        (rank1_req_write),
        .req_addr         (rank1_req_addr),
        .req_wdata        (rank1_req_wdata),
        .req_wstrb        (rank1_req_wstrb),
        .rd_valid         (rank1_rd_valid),
        .rd_ready         (rank1_rd_ready),
        .rd_data          (rank1_rd_data)
    );

    hpu_rank_arbiter u_rank_arbiter2 (
        .clk              (clk),
        .test_mode        (test_mode),
        .rst_n            (core_rst_early_n),
        .block_rst_n      (block_rst_n),
        .lane_req_valid   (lane_mem_req_valid[2]),
        .lane_req_write   (lane_mem_req_write[2]),
        .lane_req_addr    (lane_mem_req_addr[2]),
        .lane_req_wdata   (lane_mem_req_wdata[2]),
        .lane_req_wstrb   (lane_mem_req_wstrb[2]),
        .lane_req_credit  (lane_mem_req_credit[2]),
        .lane_rd_valid    (lane_mem_rd_valid[2]),
        .lane_rd_data     (lane_mem_rd_data[2]),
        .engine_req_valid (rank_engine_req_valid[2]),
        .engine_req_write (rank_engine_req_write),
        .engine_req_addr  (rank_engine_req_addr),
        .engine_req_wdata (rank_engine_req_wdata),
        .engine_req_wstrb (rank_engine_req_wstrb),
        .engine_req_credit(engine_mem_req_credit[2]),
        .engine_rd_valid  (rank_engine_rd_valid[2]),
        .engine_rd_data   (rank_engine_rd_data[2]),
        .stale_drain      (rank_stale_drain[2]),
        .req_valid        (rank2_req_valid),
        .req_ready        (rank2_req_ready),
        .req_write        (rank2_req_write),
        .req_addr         (rank2_req_addr),
        .req_wdata        (rank2_req_wdata),
        .req_wstrb        (rank2_req_wstrb),
        .rd_valid         (rank2_rd_valid),
        .rd_ready         (rank2_rd_ready),
        .rd_data          (rank2_rd_data)
    );

    hpu_rank_arbiter u_rank_arbiter3 (
        .clk              (clk),
        .test_mode        (test_mode),
        .rst_n            (core_rst_early_n),
        .block_rst_n      (block_rst_n),
        .lane_req_valid   (lane_mem_req_valid[3]),
        .lane_req_write   (lane_mem_req_write[3]),
        .lane_req_addr    (lane_mem_req_addr[3]),
        .lane_req_wdata   (lane_mem_req_wdata[3]),
        .lane_req_wstrb   (lane_mem_req_wstrb[3]),
        .lane_req_credit  (lane_mem_req_credit[3]),
        .lane_rd_valid    (lane_mem_rd_valid[3]),
        .lane_rd_data     (lane_mem_rd_data[3]),
        .engine_req_valid (rank_engine_req_valid[3]),
        .engine_req_write (rank_engine_req_write),
        .engine_req_addr  (rank_engine_req_addr),
        .engine_req_wdata (rank_engine_req_wdata),
        .engine_req_wstrb (rank_engine_req_wstrb),
        .engine_req_credit(engine_mem_req_credit[3]),
        .engine_rd_valid  (rank_engine_rd_valid[3]),
        .engine_rd_data   (rank_engine_rd_data[3]),
        .stale_drain      (rank_stale_drain[3]),
        .req_valid        (rank3_req_valid),
        .req_ready        (rank3_req_ready),
        .req_write        (rank3_req_write),
        .req_addr         (rank3_req_addr),
        .req_wdata        (rank3_req_wdata),
        .req_wstrb        (rank3_req_wstrb),
        .rd_valid         (rank3_rd_valid),
        .rd_ready         (rank3_rd_ready),
        .rd_data          (rank3_rd_data)
    );

    // Pass-through
    hpu_pass_through u_pass_through (
        .clk      (clk),
        .test_mode(test_mode),
        .in_valid (pt_in_valid),
        .in_data  (pt_in_data),
        .out_valid(pt_out_valid),
        .out_data (pt_out_data)
    );

endmodule
