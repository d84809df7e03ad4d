// Bucket staging

module lane_staging (
    input  logic          clk,
    input  logic          rst_n,

    input  logic          mem_rd_valid,
    input  logic [255:0]  mem_rd_data,

    output logic          stage_valid,
    output logic          stage_way,
    output logic [2:0]    stage_entry,
    output logic [1023:0] stage_data
);

    // Hold the checks for four edges after the first reset edge, since power-up values can look like a released reset
    logic checks_armed = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    logic         beat_valid_q;
    logic [255:0] beat_data_q;
    logic [1:0]   pin_beat_q;
    logic [7:0]   beat_position_q;
    logic [1:0]   beat_index;
    logic         last_at_pin;
    logic         read_bucket;

    logic         stage_valid_q;
    logic         stage_way_q;
    logic [2:0]   stage_entry_q;

    // Register the read bus
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid_q <= 1'b0;
        end else begin
            beat_valid_q <= mem_rd_valid;
        end
    end

    always_ff @(posedge clk) begin
        beat_data_q <= mem_rd_data;
    end

    // Count beats at the pin, and as {context, way, beat} in the register. Beats return in issue order, A before B.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pin_beat_q      <= 2'd0;
            beat_position_q <= 8'd0;
        end else begin
            if (mem_rd_valid) begin
                pin_beat_q <= pin_beat_q + 2'd1;
            end
            if (beat_valid_q) begin
                beat_position_q <= beat_position_q + 8'd1;
            end
        end
    end

    assign beat_index  = beat_position_q[1:0];
    assign read_bucket = beat_valid_q && beat_index == 2'd3;

    // Write beats 0 to 2 from the register, and read all four macros once the bucket is complete
    for (genvar beat = 0; beat < 3; beat++) begin : g_early
        hpu_sram_64x256 u_stage (
            .clk       (clk),
            .enable    ((beat_valid_q && beat_index == 2'(beat)) || read_bucket),
            .write     (beat_valid_q && beat_index == 2'(beat)),
            .address   (beat_position_q[7:2]),
            .write_data(beat_data_q),
            .read_data (stage_data[256*beat +: 256])
        );
    end

    // Write beat 3 straight from the pins, so that the cycle after it holds no staging write and every macro can be
    // read there. The next bucket's beat 0 reaches macro 0 only one cycle later, through the register. While beat 3
    // is at the pin, the register count still points into the same bucket, so one address serves both accesses.
    assign last_at_pin = rst_n && mem_rd_valid && pin_beat_q == 2'd3;

    hpu_sram_64x256 u_stage_last (
        .clk       (clk),
        .enable    (last_at_pin || read_bucket),
        .write     (last_at_pin),
        .address   (beat_position_q[7:2]),
        .write_data(mem_rd_data),
        .read_data (stage_data[1023:768])
    );

    // Track the bucket in the macro outputs
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid_q <= 1'b0;
        end else begin
            stage_valid_q <= read_bucket;
        end
    end

    always_ff @(posedge clk) begin
        if (read_bucket) begin
            stage_way_q   <= beat_position_q[2];
            stage_entry_q <= beat_position_q[5:3];
        end
    end

    assign stage_valid = stage_valid_q;
    assign stage_way   = stage_way_q;
    assign stage_entry = stage_entry_q;

    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) !(last_at_pin && read_bucket));
    assert property (@(posedge clk) disable iff (!rst_n || !$past(checks_armed, 4)) pin_beat_q == beat_index + {1'b0, beat_valid_q});

endmodule
