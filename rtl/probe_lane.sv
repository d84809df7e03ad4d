// Probe lane

module probe_lane (
    input  logic         clk,
    input  logic         rst_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [1:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [1:0]   scan_out,

    input  logic         disp_valid,
    input  logic [63:0]  disp_key,
    input  logic [63:0]  disp_value,
    input  logic [1:0]   disp_opcode,
    input  logic [13:0]  disp_tag,
    input  logic [23:0]  disp_bucket_a,
    input  logic [23:0]  disp_bucket_b,
    input  logic [5:0]   disp_lock_a,
    input  logic [5:0]   disp_lock_b,
    output logic         disp_credit,

    output logic         mem_req_valid,
    output logic         mem_req_write,
    output logic [25:0]  mem_req_addr,
    output logic [127:0] mem_req_wdata,
    output logic [3:0]   mem_req_wstrb,
    input  logic         mem_req_credit,
    input  logic         mem_rd_valid,
    input  logic [255:0] mem_rd_data,

    output logic         rsp_valid,
    output logic [63:0]  rsp_value,
    output logic [13:0]  rsp_tag,
    output logic [2:0]   rsp_status,
    output logic         rsp_way,
    output logic [2:0]   rsp_slot,
    output logic [3:0]   rsp_occupancy,
    input  logic         rsp_credit,

    output logic         hand_valid,
    output logic [63:0]  hand_key,
    output logic [63:0]  hand_value,
    output logic [13:0]  hand_tag,
    output logic [23:0]  hand_bucket_a,
    output logic [23:0]  hand_bucket_b,
    output logic [5:0]   hand_lock_a,
    output logic [5:0]   hand_lock_b,
    input  logic         hand_credit,

    output logic         rel_read_valid,
    output logic [5:0]   rel_read_lock_a,
    output logic [5:0]   rel_read_lock_b,
    output logic         rel_done_valid,
    output logic [5:0]   rel_done_lock_a,
    output logic [5:0]   rel_done_lock_b
);

    logic          lane_rst_n;

    logic          slot_free;
    logic          request_idle;
    logic          issue_start;
    logic          issue_valid;
    logic [2:0]    issue_entry;
    logic [63:0]   issue_key;
    logic [63:0]   issue_value;
    logic [13:0]   issue_tag;
    logic [1:0]    issue_opcode;
    logic [23:0]   issue_bucket_a;
    logic [23:0]   issue_bucket_b;
    logic [5:0]    issue_lock_a;
    logic [5:0]    issue_lock_b;

    logic          stage_valid;
    logic          stage_way;
    logic [2:0]    stage_entry;
    logic [1023:0] stage_data;

    logic          finish_valid;
    logic [7:0]    a_match;
    logic [7:0]    a_empty;
    logic [63:0]   a_value;
    logic [7:0]    b_match;
    logic [7:0]    b_empty;
    logic [63:0]   b_value;

    logic [2:0]    finish_status;
    logic          finish_way;
    logic [2:0]    finish_slot;
    logic [63:0]   finish_value;
    logic [3:0]    finish_occupancy;
    logic          finish_handoff;

    logic [63:0]   probe_key;
    logic [13:0]   probe_tag;
    logic [1:0]    probe_opcode;

    logic [2:0]    retire_entry;
    logic [63:0]   retire_key;
    logic [63:0]   retire_value;
    logic [13:0]   retire_tag;
    logic [1:0]    retire_opcode;
    logic [23:0]   retire_bucket_a;
    logic [23:0]   retire_bucket_b;
    logic [5:0]    retire_lock_a;
    logic [5:0]    retire_lock_b;
    logic [2:0]    retire_status;
    logic          retire_way;
    logic [2:0]    retire_slot;
    logic [63:0]   retire_result;
    logic [3:0]    retire_occupancy;
    logic          retire_handoff;

    logic          write_valid;
    logic [25:0]   write_address;
    logic [127:0]  write_data;
    logic [3:0]    write_strobe;
    logic          write_ready;
    logic          write_granted;
    logic          release_valid;

    // Register the reset at the edge
    always_ff @(posedge clk) begin
        lane_rst_n <= rst_n;
    end

    // Chains are stitched after synthesis
    assign scan_out = 2'b00;

    lane_context u_context (
        .clk           (clk),
        .rst_n         (lane_rst_n),
        .test_mode     (test_mode),
        .disp_valid    (disp_valid),
        .disp_key      (disp_key),
        .disp_value    (disp_value),
        .disp_opcode   (disp_opcode),
        .disp_tag      (disp_tag),
        .disp_bucket_a (disp_bucket_a),
        .disp_bucket_b (disp_bucket_b),
        .disp_lock_a   (disp_lock_a),
        .disp_lock_b   (disp_lock_b),
        .slot_free     (slot_free),
        .request_idle  (request_idle),
        .issue_start   (issue_start),
        .issue_valid   (issue_valid),
        .issue_entry   (issue_entry),
        .issue_key     (issue_key),
        .issue_value   (issue_value),
        .issue_tag     (issue_tag),
        .issue_opcode  (issue_opcode),
        .issue_bucket_a(issue_bucket_a),
        .issue_bucket_b(issue_bucket_b),
        .issue_lock_a  (issue_lock_a),
        .issue_lock_b  (issue_lock_b)
    );

    lane_request u_request (
        .clk            (clk),
        .rst_n          (lane_rst_n),
        .issue_start    (issue_start),
        .issue_opcode   (issue_opcode),
        .issue_bucket_a (issue_bucket_a),
        .issue_bucket_b (issue_bucket_b),
        .issue_lock_a   (issue_lock_a),
        .issue_lock_b   (issue_lock_b),
        .request_idle   (request_idle),
        .write_valid    (write_valid),
        .write_address  (write_address),
        .write_data     (write_data),
        .write_strobe   (write_strobe),
        .write_lock_a   (retire_lock_a),
        .write_lock_b   (retire_lock_b),
        .write_ready    (write_ready),
        .write_granted  (write_granted),
        .release_valid  (release_valid),
        .release_lock_a (retire_lock_a),
        .release_lock_b (retire_lock_b),
        .mem_req_valid  (mem_req_valid),
        .mem_req_write  (mem_req_write),
        .mem_req_addr   (mem_req_addr),
        .mem_req_wdata  (mem_req_wdata),
        .mem_req_wstrb  (mem_req_wstrb),
        .mem_req_credit (mem_req_credit),
        .rel_read_valid (rel_read_valid),
        .rel_read_lock_a(rel_read_lock_a),
        .rel_read_lock_b(rel_read_lock_b),
        .rel_done_valid (rel_done_valid),
        .rel_done_lock_a(rel_done_lock_a),
        .rel_done_lock_b(rel_done_lock_b)
    );

    lane_staging u_staging (
        .clk          (clk),
        .rst_n        (lane_rst_n),
        .mem_rd_valid (mem_rd_valid),
        .mem_rd_data  (mem_rd_data),
        .stage_valid  (stage_valid),
        .stage_way    (stage_way),
        .stage_entry  (stage_entry),
        .stage_data   (stage_data)
    );

    lane_match u_match (
        .clk         (clk),
        .rst_n       (lane_rst_n),
        .stage_valid (stage_valid),
        .stage_way   (stage_way),
        .stage_data  (stage_data),
        .key         (probe_key),
        .finish_valid(finish_valid),
        .a_match     (a_match),
        .a_empty     (a_empty),
        .a_value     (a_value),
        .b_match     (b_match),
        .b_empty     (b_empty),
        .b_value     (b_value)
    );

    lane_finish u_finish (
        .opcode   (probe_opcode),
        .a_match  (a_match),
        .a_empty  (a_empty),
        .a_value  (a_value),
        .b_match  (b_match),
        .b_empty  (b_empty),
        .b_value  (b_value),
        .status   (finish_status),
        .way      (finish_way),
        .slot     (finish_slot),
        .value    (finish_value),
        .occupancy(finish_occupancy),
        .handoff  (finish_handoff)
    );

    // The entry under compare stays put until the next bucket is staged, so it also serves the finish
    lane_entries u_entries (
        .clk             (clk),
        .test_mode       (test_mode),
        .issue_valid     (issue_valid),
        .issue_entry     (issue_entry),
        .issue_key       (issue_key),
        .issue_value     (issue_value),
        .issue_tag       (issue_tag),
        .issue_opcode    (issue_opcode),
        .issue_bucket_a  (issue_bucket_a),
        .issue_bucket_b  (issue_bucket_b),
        .issue_lock_a    (issue_lock_a),
        .issue_lock_b    (issue_lock_b),
        .finish_valid    (finish_valid),
        .finish_entry    (stage_entry),
        .finish_status   (finish_status),
        .finish_way      (finish_way),
        .finish_slot     (finish_slot),
        .finish_value    (finish_value),
        .finish_occupancy(finish_occupancy),
        .finish_handoff  (finish_handoff),
        .probe_entry     (stage_entry),
        .probe_key       (probe_key),
        .probe_tag       (probe_tag),
        .probe_opcode    (probe_opcode),
        .retire_entry    (retire_entry),
        .retire_key      (retire_key),
        .retire_value    (retire_value),
        .retire_tag      (retire_tag),
        .retire_opcode   (retire_opcode),
        .retire_bucket_a (retire_bucket_a),
        .retire_bucket_b (retire_bucket_b),
        .retire_lock_a   (retire_lock_a),
        .retire_lock_b   (retire_lock_b),
        .retire_status   (retire_status),
        .retire_way      (retire_way),
        .retire_slot     (retire_slot),
        .retire_result   (retire_result),
        .retire_occupancy(retire_occupancy),
        .retire_handoff  (retire_handoff)
    );

    lane_output u_output (
        .clk             (clk),
        .rst_n           (lane_rst_n),
        .issue_start     (issue_start),
        .slot_free       (slot_free),
        .finish_valid    (finish_valid),
        .finish_entry    (stage_entry),
        .finish_status   (finish_status),
        .finish_way      (finish_way),
        .finish_slot     (finish_slot),
        .finish_value    (finish_value),
        .finish_occupancy(finish_occupancy),
        .probe_opcode    (probe_opcode),
        .probe_tag       (probe_tag),
        .retire_entry    (retire_entry),
        .retire_key      (retire_key),
        .retire_value    (retire_value),
        .retire_tag      (retire_tag),
        .retire_opcode   (retire_opcode),
        .retire_bucket_a (retire_bucket_a),
        .retire_bucket_b (retire_bucket_b),
        .retire_lock_a   (retire_lock_a),
        .retire_lock_b   (retire_lock_b),
        .retire_status   (retire_status),
        .retire_way      (retire_way),
        .retire_slot     (retire_slot),
        .retire_result   (retire_result),
        .retire_occupancy(retire_occupancy),
        .retire_handoff  (retire_handoff),
        .write_valid     (write_valid),
        .write_address   (write_address),
        .write_data      (write_data),
        .write_strobe    (write_strobe),
        .write_ready     (write_ready),
        .write_granted   (write_granted),
        .release_valid   (release_valid),
        .rsp_valid       (rsp_valid),
        .rsp_value       (rsp_value),
        .rsp_tag         (rsp_tag),
        .rsp_status      (rsp_status),
        .rsp_way         (rsp_way),
        .rsp_slot        (rsp_slot),
        .rsp_occupancy   (rsp_occupancy),
        .rsp_credit      (rsp_credit),
        .hand_valid      (hand_valid),
        .hand_key        (hand_key),
        .hand_value      (hand_value),
        .hand_tag        (hand_tag),
        .hand_bucket_a   (hand_bucket_a),
        .hand_bucket_b   (hand_bucket_b),
        .hand_lock_a     (hand_lock_a),
        .hand_lock_b     (hand_lock_b),
        .hand_credit     (hand_credit),
        .disp_credit     (disp_credit)
    );

endmodule
