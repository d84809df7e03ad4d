// Returned bucket scan

module engine_bucket_scan (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         mem_rd_valid,
    input  logic [255:0] mem_rd_data,

    input  logic         start,
    input  logic [2:0]   victim_slot,
    output logic         complete,
    output logic         empty_found,
    output logic [2:0]   empty_slot,
    output logic [127:0] victim_pair
);

    // Hold the checks for four edges after the first reset edge, since power-up values can look like a released reset
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    logic         beat_valid;
    logic [255:0] beat_data;
    logic [1:0]   beat_index;
    logic         waiting;
    logic         even_empty;
    logic         odd_empty;

    // Capture the read bus
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= mem_rd_valid;
        end
    end

    always_ff @(posedge clk) begin
        beat_data <= mem_rd_data;
    end

    // Even slots use words 0 and 1, odd slots words 2 and 3
    assign even_empty = beat_data[63:0] == 64'd0;
    assign odd_empty  = beat_data[191:128] == 64'd0;

    // Count the four beats of the read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_index <= 2'd0;
            waiting    <= 1'b0;
            complete   <= 1'b0;
        end else if (start) begin
            waiting  <= 1'b1;
            complete <= 1'b0;
        end else if (beat_valid) begin
            beat_index <= beat_index + 2'd1;
            if (beat_index == 2'd3) begin
                waiting  <= 1'b0;
                complete <= 1'b1;
            end
        end
    end

    // Find the first empty slot
    always_ff @(posedge clk) begin
        if (start) begin
            empty_found <= 1'b0;
        end else if (beat_valid && !empty_found && (even_empty || odd_empty)) begin
            empty_found <= 1'b1;
            empty_slot  <= {beat_index, !even_empty};
        end
    end

    // Keep the victim slot as it passes
    always_ff @(posedge clk) begin
        if (beat_valid && beat_index == victim_slot[2:1]) begin
            victim_pair <= victim_slot[0] ? beat_data[255:128] : beat_data[127:0];
        end
    end

    // The engine keeps one read in flight, so no beat arrives unasked
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !beat_valid || waiting);
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !(start && waiting));

endmodule
