// In-flight probe entries

module lane_entries (
    input  logic        clk,
    input  logic        test_mode,

    input  logic        issue_valid,
    input  logic [2:0]  issue_entry,
    input  logic [63:0] issue_key,
    input  logic [63:0] issue_value,
    input  logic [13:0] issue_tag,
    input  logic [1:0]  issue_opcode,
    input  logic [23:0] issue_bucket_a,
    input  logic [23:0] issue_bucket_b,
    input  logic [5:0]  issue_lock_a,
    input  logic [5:0]  issue_lock_b,

    input  logic        finish_valid,
    input  logic [2:0]  finish_entry,
    input  logic [2:0]  finish_status,
    input  logic        finish_way,
    input  logic [2:0]  finish_slot,
    input  logic [63:0] finish_value,
    input  logic [3:0]  finish_occupancy,
    input  logic        finish_handoff,

    input  logic [2:0]  probe_entry,
    output logic [63:0] probe_key,
    output logic [13:0] probe_tag,
    output logic [1:0]  probe_opcode,

    input  logic [2:0]  retire_entry,
    output logic [63:0] retire_key,
    output logic [63:0] retire_value,
    output logic [13:0] retire_tag,
    output logic [1:0]  retire_opcode,
    output logic [23:0] retire_bucket_a,
    output logic [23:0] retire_bucket_b,
    output logic [5:0]  retire_lock_a,
    output logic [5:0]  retire_lock_b,
    output logic [2:0]  retire_status,
    output logic        retire_way,
    output logic [2:0]  retire_slot,
    output logic [63:0] retire_result,
    output logic [3:0]  retire_occupancy,
    output logic        retire_handoff
);

    localparam int ENTRIES = 8;

    typedef struct packed {
        logic [63:0] key;
        logic [63:0] value;
        logic [13:0] tag;
        logic [1:0]  opcode;
        logic [23:0] bucket_a;
        logic [23:0] bucket_b;
        logic [5:0]  lock_a;
        logic [5:0]  lock_b;
    } request_t;

    typedef struct packed {
        logic [2:0]  status;
        logic        way;
        logic [2:0]  slot;
        logic [63:0] value;
        logic [3:0]  occupancy;
        logic        handoff;
    } result_t;

    request_t    request_q [ENTRIES];
    result_t     result_q [ENTRIES];
    logic [79:0] probe_q [ENTRIES];
    request_t    request_in;
    result_t     result_in;
    request_t    retire;
    result_t     retire_outcome;

    assign request_in.key      = issue_key;
    assign request_in.value    = issue_value;
    assign request_in.tag      = issue_tag;
    assign request_in.opcode   = issue_opcode;
    assign request_in.bucket_a = issue_bucket_a;
    assign request_in.bucket_b = issue_bucket_b;
    assign request_in.lock_a   = issue_lock_a;
    assign request_in.lock_b   = issue_lock_b;

    assign result_in.status    = finish_status;
    assign result_in.way       = finish_way;
    assign result_in.slot      = finish_slot;
    assign result_in.value     = finish_value;
    assign result_in.occupancy = finish_occupancy;
    assign result_in.handoff   = finish_handoff;

    // Write the request at issue and the result at finish, each entry behind its own gates
    for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
        logic request_clock;
        logic result_clock;

        hpu_clock_gate u_request_gate (
            .clk      (clk),
            .enable   (issue_valid && issue_entry == 3'(index)),
            .test_mode(test_mode),
            .gated_clk(request_clock)
        );

        hpu_clock_gate u_result_gate (
            .clk      (clk),
            .enable   (finish_valid && finish_entry == 3'(index)),
            .test_mode(test_mode),
            .gated_clk(result_clock)
        );

        request_t request_entry_q;
        result_t  result_entry_q;

        always_ff @(posedge request_clock) begin
            request_entry_q <= request_in;
        end

        always_ff @(posedge result_clock) begin
            result_entry_q <= result_in;
        end

        assign request_q[index] = request_entry_q;
        assign result_q[index]  = result_entry_q;
        assign probe_q[index]   = {request_entry_q.key, request_entry_q.tag, request_entry_q.opcode};
    end

    // Read the entry under compare
    assign {probe_key, probe_tag, probe_opcode} = probe_q[probe_entry];

    // Read the oldest entry
    assign retire         = request_q[retire_entry];
    assign retire_outcome = result_q[retire_entry];

    assign retire_key       = retire.key;
    assign retire_value     = retire.value;
    assign retire_tag       = retire.tag;
    assign retire_opcode    = retire.opcode;
    assign retire_bucket_a  = retire.bucket_a;
    assign retire_bucket_b  = retire.bucket_b;
    assign retire_lock_a    = retire.lock_a;
    assign retire_lock_b    = retire.lock_b;
    assign retire_status    = retire_outcome.status;
    assign retire_way       = retire_outcome.way;
    assign retire_slot      = retire_outcome.slot;
    assign retire_result    = retire_outcome.value;
    assign retire_occupancy = retire_outcome.occupancy;
    assign retire_handoff   = retire_outcome.handoff;

endmodule
