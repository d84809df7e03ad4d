// Probe outcome

module lane_finish (
    input  logic [1:0]  opcode,
    input  logic [7:0]  a_match,
    input  logic [7:0]  a_empty,
    input  logic [63:0] a_value,
    input  logic [7:0]  b_match,
    input  logic [7:0]  b_empty,
    input  logic [63:0] b_value,

    output logic [2:0]  status,
    output logic        way,
    output logic [2:0]  slot,
    output logic [63:0] value,
    output logic [3:0]  occupancy,
    output logic        handoff
);

    localparam logic [1:0] OPCODE_GET = 2'd0;
    localparam logic [1:0] OPCODE_PUT = 2'd1;

    localparam logic [2:0] STATUS_HIT      = 3'd0;
    localparam logic [2:0] STATUS_MISS     = 3'd1;
    localparam logic [2:0] STATUS_UPDATED  = 3'd2;
    localparam logic [2:0] STATUS_INSERTED = 3'd3;
    localparam logic [2:0] STATUS_DELETED  = 3'd4;

    logic       a_hit;
    logic       b_hit;
    logic [2:0] a_hit_slot;
    logic [2:0] b_hit_slot;
    logic       a_free;
    logic       b_free;
    logic [2:0] a_free_slot;
    logic [2:0] b_free_slot;

    // Encode the one-hot hits
    assign a_hit = a_match != 8'd0;
    assign b_hit = b_match != 8'd0;

    always_comb begin
        a_hit_slot = 3'd0;
        b_hit_slot = 3'd0;
        for (int index = 0; index < 8; index++) begin
            a_hit_slot = a_hit_slot | ({3{a_match[index]}} & 3'(index));
            b_hit_slot = b_hit_slot | ({3{b_match[index]}} & 3'(index));
        end
    end

    // Find the first empty slot of each bucket
    assign a_free = a_empty != 8'd0;
    assign b_free = b_empty != 8'd0;

    always_comb begin
        a_free_slot = 3'd0;
        b_free_slot = 3'd0;
        for (int index = 7; index >= 0; index--) begin
            if (a_empty[index]) begin
                a_free_slot = 3'(index);
            end
            if (b_empty[index]) begin
                b_free_slot = 3'(index);
            end
        end
    end

    // Count the keys in bucket A
    always_comb begin
        occupancy = 4'd0;
        for (int index = 0; index < 8; index++) begin
            occupancy = occupancy + {3'd0, !a_empty[index]};
        end
    end

    // Decide. The value of a missing hit is zero, so bucket B's value serves every answer without one in A.
    assign value = a_hit ? a_value : b_value;

    always_comb begin
        handoff = 1'b0;
        way     = !a_hit && b_hit;
        slot    = a_hit ? a_hit_slot : b_hit_slot;
        if (opcode == OPCODE_GET) begin
            status = (a_hit || b_hit) ? STATUS_HIT : STATUS_MISS;
        end else if (opcode == OPCODE_PUT) begin
            status = STATUS_UPDATED;
            if (!a_hit && !b_hit) begin
                status  = STATUS_INSERTED;
                way     = !a_free;
                slot    = a_free ? a_free_slot : b_free_slot;
                handoff = !a_free && !b_free;
            end
        end else begin
            status = (a_hit || b_hit) ? STATUS_DELETED : STATUS_MISS;
        end
    end

endmodule
