// Lowest set bit of sixteen

module engine_first_set (
    input  logic [15:0] request,
    output logic        found,
    output logic [3:0]  index
);

    assign found = |request;

    // Scan from the top so that the lowest request wins
    always_comb begin
        index = 4'd0;
        for (int bit_index = 15; bit_index >= 0; bit_index--) begin
            if (request[bit_index]) begin
                index = 4'(bit_index);
            end
        end
    end

endmodule
