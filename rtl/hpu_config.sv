// Configuration, status and counters

module hpu_config (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        block_rst_n,
    input  logic        test_mode,

    input  logic        access,
    input  logic        access_write,
    input  logic [5:0]  access_word,
    input  logic [31:0] access_wdata,
    output logic [31:0] access_rdata,

    input  logic        request_event,
    input  logic [1:0]  request_opcode,
    input  logic        response_event,
    input  logic [2:0]  response_status,
    input  logic        wait_pulse,
    input  logic        kick_pulse,

    input  logic        idle,
    input  logic [5:0]  entries_in_use,
    input  logic [2:0]  wait_entries,
    input  logic [4:0]  open_chains,

    output logic        enable,
    output logic [31:0] seed_a,
    output logic [31:0] seed_b,
    output logic [4:0]  table_bits
);

    localparam logic [31:0] ID_VALUE = 32'h48505541;
    localparam int COUNTERS = 13;

    localparam logic [5:0] WORD_ID         = 6'h00;
    localparam logic [5:0] WORD_CONTROL    = 6'h01;
    localparam logic [5:0] WORD_SEED_A     = 6'h02;
    localparam logic [5:0] WORD_SEED_B     = 6'h03;
    localparam logic [5:0] WORD_TABLE_BITS = 6'h04;
    localparam logic [5:0] WORD_STATUS     = 6'h05;
    localparam logic [5:0] WORD_COUNT_BASE = 6'h08;

    localparam int COUNT_GET       = 0;
    localparam int COUNT_HIT       = 3;
    localparam int COUNT_LOCK_WAIT = 11;
    localparam int COUNT_KICKS     = 12;

    logic       write;
    logic       read_status;
    logic       counter_clear;
    logic       bad_write_q;
    logic       idle_q;

    assign write         = access & access_write;
    assign read_status   = access & !access_write & access_word == WORD_STATUS;
    assign counter_clear = write & access_word == WORD_CONTROL & access_wdata[1];

    // Write the configuration, refusing a table size outside 1 to 24, and any hash setting while traffic is in
    // flight, since a request hashed with the old setting could then be answered from the wrong buckets
    logic table_bits_ok;
    logic hash_write;

    assign hash_write = write && (access_word == WORD_SEED_A || access_word == WORD_SEED_B || access_word == WORD_TABLE_BITS);

    assign table_bits_ok = access_wdata[31:5] == '0 && access_wdata[4:0] != 5'd0 && access_wdata[4:0] <= 5'd24;

    always_ff @(posedge clk) begin
        if (!block_rst_n) begin
            enable      <= 1'b1;
            seed_a      <= 32'hFFFFFFFF;
            seed_b      <= 32'h1EDC6F41;
            table_bits  <= 5'd24;
            bad_write_q <= 1'b0;
        end else begin
            if (write && access_word == WORD_CONTROL) begin
                enable <= access_wdata[0];
            end
            if (write && access_word == WORD_SEED_A && idle_q) begin
                seed_a <= access_wdata;
            end
            if (write && access_word == WORD_SEED_B && idle_q) begin
                seed_b <= access_wdata;
            end
            if (write && access_word == WORD_TABLE_BITS && table_bits_ok && idle_q) begin
                table_bits <= access_wdata[4:0];
            end
            if (hash_write && (!idle_q || (access_word == WORD_TABLE_BITS && !table_bits_ok))) begin
                bad_write_q <= 1'b1;
            end else if (read_status) begin
                bad_write_q <= 1'b0;
            end
        end
    end

    // Register the events at their sources
    logic                request_event_q;
    logic [1:0]          request_opcode_q;
    logic                response_event_q;
    logic [2:0]          response_status_q;
    logic                wait_pulse_q;
    logic                kick_pulse_q;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            request_event_q  <= 1'b0;
            response_event_q <= 1'b0;
            wait_pulse_q     <= 1'b0;
            kick_pulse_q     <= 1'b0;
            idle_q           <= 1'b0;
        end else begin
            request_event_q  <= request_event && request_opcode != 2'd3;
            response_event_q <= response_event;
            wait_pulse_q     <= wait_pulse;
            kick_pulse_q     <= kick_pulse;
            idle_q           <= idle;
        end
    end

    always_ff @(posedge clk) begin
        request_opcode_q  <= request_opcode;
        response_status_q <= response_status;
    end

    // Count every event, or clear on reset and on request
    logic [COUNTERS-1:0] count_event;
    logic [31:0]         count_q [COUNTERS];

    always_comb begin
        count_event = '0;
        count_event[COUNT_GET + 32'(request_opcode_q)] = request_event_q;
        count_event[COUNT_HIT + 32'(response_status_q)] = response_event_q;
        count_event[COUNT_LOCK_WAIT] = wait_pulse_q;
        count_event[COUNT_KICKS]     = kick_pulse_q;
    end

    for (genvar counter = 0; counter < COUNTERS; counter++) begin : gen_counter
        logic count_clock;
        logic zero;

        assign zero = !core_rst_n | counter_clear;

        hpu_clock_gate u_gate (
            .clk      (clk),
            .enable   (count_event[counter] | zero),
            .test_mode(test_mode),
            .gated_clk(count_clock)
        );

        logic [31:0] value_q;

        always_ff @(posedge count_clock) begin
            if (zero) begin
                value_q <= '0;
            end else begin
                value_q <= value_q + 32'd1;
            end
        end

        assign count_q[counter] = value_q;
    end

    // Read the addressed register
    always_comb begin
        access_rdata = '0;
        case (access_word)
            WORD_ID:         access_rdata = ID_VALUE;
            WORD_CONTROL:    access_rdata = {31'd0, enable};
            WORD_SEED_A:     access_rdata = seed_a;
            WORD_SEED_B:     access_rdata = seed_b;
            WORD_TABLE_BITS: access_rdata = {27'd0, table_bits};
            WORD_STATUS:     access_rdata = {3'd0, open_chains, 5'd0, wait_entries, 2'd0, entries_in_use, 6'd0,
                                             bad_write_q, idle_q};
            default: begin
                if (access_word >= WORD_COUNT_BASE && access_word < WORD_COUNT_BASE + 6'(COUNTERS)) begin
                    access_rdata = count_q[4'(access_word - WORD_COUNT_BASE)];
                end
            end
        endcase
    end

endmodule
