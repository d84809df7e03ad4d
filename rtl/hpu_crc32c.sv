// Bucket index hash

module hpu_crc32c (
    input  logic [63:0] key,
    input  logic [31:0] seed_a,
    input  logic [31:0] seed_b,
    input  logic [4:0]  table_bits,
    output logic [1:0]  rank,
    output logic [23:0] bucket_a,
    output logic [23:0] bucket_b
);

    localparam logic [31:0] POLY = 32'h82F63B78;

    // Reflected CRC-32C over eight bytes, low byte first, no final inversion
    function automatic logic [31:0] crc64(input logic [63:0] data, input logic [31:0] seed);
        logic [31:0] state;
        state = seed;
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
            if (state[0] ^ data[bit_index]) begin
                state = (state >> 1) ^ POLY;
            end else begin
                state = state >> 1;
            end
        end
        return state;
    endfunction

    // Find which data bits reach each CRC bit
    function automatic logic [32*64-1:0] data_matrix();
        logic [32*64-1:0] taps;
        logic [31:0]      unit;
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
            unit = crc64(64'd1 << bit_index, 32'd0);
            for (int crc_bit = 0; crc_bit < 32; crc_bit++) begin
                taps[64*crc_bit + bit_index] = unit[crc_bit];
            end
        end
        return taps;
    endfunction

    // Find which seed bits reach each CRC bit
    function automatic logic [32*32-1:0] seed_matrix();
        logic [32*32-1:0] taps;
        logic [31:0]      unit;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            unit = crc64(64'd0, 32'd1 << bit_index);
            for (int crc_bit = 0; crc_bit < 32; crc_bit++) begin
                taps[32*crc_bit + bit_index] = unit[crc_bit];
            end
        end
        return taps;
    endfunction

    localparam logic [32*64-1:0] DATA_TAPS = data_matrix();
    localparam logic [32*32-1:0] SEED_TAPS = seed_matrix();

    // Reduce each CRC bit to one balanced parity tree. The serial form above maps to a chain some 30 gates deep.
    function automatic logic [31:0] crc_parallel(input logic [63:0] data, input logic [31:0] seed);
        logic [31:0] result;
        for (int crc_bit = 0; crc_bit < 32; crc_bit++) begin
            result[crc_bit] = ^(data & DATA_TAPS[64*crc_bit +: 64]) ^ ^(seed & SEED_TAPS[32*crc_bit +: 32]);
        end
        return result;
    endfunction

    // Apply the PRESENT S-box to every nibble
    function automatic logic [63:0] substitute(input logic [63:0] data);
        logic [63:0] result;
        logic [3:0]  nibble;
        for (int index = 0; index < 16; index++) begin
            nibble = data[4*index +: 4];
            case (nibble)
                4'h0: result[4*index +: 4] = 4'hC;
                4'h1: result[4*index +: 4] = 4'h5;
                4'h2: result[4*index +: 4] = 4'h6;
                4'h3: result[4*index +: 4] = 4'hB;
                4'h4: result[4*index +: 4] = 4'h9;
                4'h5: result[4*index +: 4] = 4'h0;
                4'h6: result[4*index +: 4] = 4'hA;
                4'h7: result[4*index +: 4] = 4'hD;
                4'h8: result[4*index +: 4] = 4'h3;
                4'h9: result[4*index +: 4] = 4'hE;
                4'hA: result[4*index +: 4] = 4'hF;
                4'hB: result[4*index +: 4] = 4'h8;
                4'hC: result[4*index +: 4] = 4'h4;
                4'hD: result[4*index +: 4] = 4'h7;
                4'hE: result[4*index +: 4] = 4'h1;
                default: result[4*index +: 4] = 4'h2;
            endcase
        end
        return result;
    endfunction

    logic [31:0] crc_a;
    logic [31:0] crc_b;
    logic [23:0] mask;
    logic [23:0] index_a;
    logic [23:0] index_b;

    assign crc_a = crc_parallel(key, seed_a);

    // CRC is affine, so both indices of one CRC would differ by a constant for every key
    assign crc_b = crc_parallel(substitute(key), seed_b);

    assign mask    = 24'hFFFFFF >> (5'd24 - table_bits);
    assign index_a = crc_a[23:0] & mask;
    assign index_b = crc_b[23:0] & mask;

    assign rank     = crc_a[31:30];
    assign bucket_a = index_a;
    assign bucket_b = (index_b == index_a) ? {index_a[23:1], ~index_a[0]} : index_b;

endmodule
