// Testbench types and hash functions

package hpu_tb_pkg;

    // Opcodes and status codes
    localparam logic [1:0] OP_GET = 2'd0;
    localparam logic [1:0] OP_PUT = 2'd1;
    localparam logic [1:0] OP_DELETE = 2'd2;
    localparam logic [1:0] OP_RESERVED = 2'd3;

    localparam logic [2:0] ST_HIT = 3'd0;
    localparam logic [2:0] ST_MISS = 3'd1;
    localparam logic [2:0] ST_UPDATED = 3'd2;
    localparam logic [2:0] ST_INSERTED = 3'd3;
    localparam logic [2:0] ST_DELETED = 3'd4;
    localparam logic [2:0] ST_FULL = 3'd5;
    localparam logic [2:0] ST_BUSY = 3'd6;
    localparam logic [2:0] ST_REJECT = 3'd7;

    // Register addresses
    localparam logic [7:0] REG_ID = 8'h00;
    localparam logic [7:0] REG_CONTROL = 8'h04;
    localparam logic [7:0] REG_SEED_A = 8'h08;
    localparam logic [7:0] REG_SEED_B = 8'h0C;
    localparam logic [7:0] REG_TABLE_BITS = 8'h10;
    localparam logic [7:0] REG_STATUS = 8'h14;
    localparam logic [7:0] REG_COUNT_GET = 8'h20;
    localparam logic [7:0] REG_COUNT_HIT = 8'h2C;
    localparam logic [7:0] REG_COUNT_LOCK_WAIT = 8'h4C;
    localparam logic [7:0] REG_COUNT_KICKS = 8'h50;

    localparam logic [31:0] ID_VALUE = 32'h48505541;
    localparam logic [31:0] SEED_A_RESET = 32'hFFFFFFFF;
    localparam logic [31:0] SEED_B_RESET = 32'h1EDC6F41;
    localparam int TABLE_BITS_RESET = 24;

    localparam int SLOTS = 8;
    localparam int MAX_KICKS = 16;
    localparam int READ_LATENCY = 16;

    typedef struct packed {
        logic [63:0] key;
        logic [63:0] value;
        logic [1:0]  opcode;
        logic [13:0] tag;
    } request_t;

    typedef struct packed {
        logic [63:0] value;
        logic [13:0] tag;
        logic [2:0]  status;
        logic [1:0]  rank;
        logic        way;
        logic [2:0]  slot;
        logic [4:0]  kicks;
        logic [3:0]  occupancy;
    } response_t;

    typedef struct packed {
        logic [1:0]  rank;
        logic [23:0] bucket_a;
        logic [23:0] bucket_b;
    } place_t;

    function automatic string status_name(logic [2:0] status);
        case (status)
            ST_HIT: return "HIT";
            ST_MISS: return "MISS";
            ST_UPDATED: return "UPDATED";
            ST_INSERTED: return "INSERTED";
            ST_DELETED: return "DELETED";
            ST_FULL: return "FULL";
            ST_BUSY: return "BUSY";
            default: return "REJECT";
        endcase
    endfunction

    function automatic string opcode_name(logic [1:0] opcode);
        case (opcode)
            OP_GET: return "GET";
            OP_PUT: return "PUT";
            OP_DELETE: return "DELETE";
            default: return "RESERVED";
        endcase
    endfunction

    // Reflected CRC-32C fed bit by bit from bit 0, which is the byte order of the specification.
    // The hash functions are kept out of line, because Verilator otherwise unrolls them at every call.
    function automatic logic [31:0] crc32c(logic [63:0] data, logic [31:0] seed);
        /*verilator no_inline_task*/
        logic [31:0] crc;
        crc = seed;
        for (int i = 0; i < 64; i++) begin
            if (crc[0] ^ data[i]) begin
                crc = (crc >> 1) ^ 32'h82F63B78;
            end else begin
                crc = crc >> 1;
            end
        end
        return crc;
    endfunction

    function automatic logic [63:0] sbox(logic [63:0] data);
        /*verilator no_inline_task*/
        logic [3:0] table_s [16] = '{4'hC, 4'h5, 4'h6, 4'hB, 4'h9, 4'h0, 4'hA, 4'hD,
                                     4'h3, 4'hE, 4'hF, 4'h8, 4'h4, 4'h7, 4'h1, 4'h2};
        logic [63:0] result;
        for (int nibble = 0; nibble < 16; nibble++) begin
            result[4*nibble +: 4] = table_s[data[4*nibble +: 4]];
        end
        return result;
    endfunction

    function automatic place_t key_place(logic [63:0] key, logic [31:0] seed_a, logic [31:0] seed_b, int table_bits);
        /*verilator no_inline_task*/
        logic [31:0] crc_a;
        logic [31:0] crc_b;
        logic [23:0] mask;
        place_t place;
        crc_a = crc32c(key, seed_a);
        crc_b = crc32c(sbox(key), seed_b);
        mask = 24'((32'd1 << table_bits) - 1);
        place.rank = crc_a[31:30];
        place.bucket_a = crc_a[23:0] & mask;
        place.bucket_b = crc_b[23:0] & mask;
        if (place.bucket_b == place.bucket_a) begin
            place.bucket_b = place.bucket_a ^ 24'd1;
        end
        return place;
    endfunction

    // Slot access inside a 1024-bit bucket
    function automatic logic [63:0] slot_key(logic [1023:0] bucket, int slot);
        /*verilator no_inline_task*/
        return bucket[256 * (slot / 2) + 128 * (slot % 2) +: 64];
    endfunction

    function automatic logic [63:0] slot_value(logic [1023:0] bucket, int slot);
        /*verilator no_inline_task*/
        return bucket[256 * (slot / 2) + 128 * (slot % 2) + 64 +: 64];
    endfunction

    function automatic logic [1023:0] with_slot(logic [1023:0] bucket, int slot, logic [63:0] key, logic [63:0] value);
        /*verilator no_inline_task*/
        logic [1023:0] result;
        result = bucket;
        result[256 * (slot / 2) + 128 * (slot % 2) +: 128] = {value, key};
        return result;
    endfunction

    function automatic int bucket_occupancy(logic [1023:0] bucket);
        /*verilator no_inline_task*/
        int count;
        count = 0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (slot_key(bucket, slot) != 0) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic int find_slot(logic [1023:0] bucket, logic [63:0] key);
        /*verilator no_inline_task*/
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (slot_key(bucket, slot) == key) begin
                return slot;
            end
        end
        return -1;
    endfunction

endpackage
