// Register port handshake

module hpu_register_port (
    input  logic        mgmt_clk,
    input  logic        mgmt_rst_n,
    input  logic        clk,
    input  logic        mgmt_rst_clk_n,
    input  logic        core_rst_n,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [7:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        access,
    output logic        access_write,
    output logic [5:0]  access_word,
    output logic [31:0] access_wdata,
    input  logic [31:0] access_rdata
);

    // Capture the request with its address, data and direction
    // The pins may settle up to half a period after the edge, so all four are taken at the next edge. Address,
    // data and direction load only at an edge that finds the captured request low, so they are settled at least
    // two core edges before the synchronized request rises, and they hold until the next request. They are
    // management-clock registers that the core reads directly.
    logic request_q;

    always_ff @(posedge mgmt_clk) begin
        if (!mgmt_rst_n) begin
            request_q <= 1'b0;
        end else begin
            request_q <= reg_req;
        end
    end

    always_ff @(posedge mgmt_clk) begin
        if (reg_req && !request_q) begin
            access_write <= reg_write;
            access_word  <= reg_addr[7:2];
            access_wdata <= reg_wdata;
        end
    end

    // Bring the request into the core clock
    logic request_sync;

    hpu_sync u_request_sync (
        .clk     (clk),
        .rst_n   (mgmt_rst_clk_n),
        .async_in(request_q),
        .sync_out(request_sync)
    );

    // Make the access once per request, and only outside a core reset
    logic        core_ack_q;
    logic [31:0] held_rdata_q;

    assign access = request_sync & !core_ack_q & core_rst_n;

    always_ff @(posedge clk) begin
        if (!mgmt_rst_clk_n) begin
            core_ack_q <= 1'b0;
        end else if (access) begin
            core_ack_q <= 1'b1;
        end else if (!request_sync) begin
            core_ack_q <= 1'b0;
        end
    end

    // Keep the read data through a management reset. The management side can still capture it during the first
    // edges of the reset, before the retimed reset reaches it.
    always_ff @(posedge clk) begin
        if (access) begin
            held_rdata_q <= access_rdata;
        end
    end

    // Return the acknowledge, one cycle behind the read data capture
    logic ack_sync;
    logic captured_q;

    hpu_sync u_ack_sync (
        .clk     (mgmt_clk),
        .rst_n   (mgmt_rst_n),
        .async_in(core_ack_q),
        .sync_out(ack_sync)
    );

    always_ff @(posedge mgmt_clk) begin
        if (!mgmt_rst_n) begin
            captured_q <= 1'b0;
            reg_ack    <= 1'b0;
            reg_rdata  <= '0;
        end else begin
            if (ack_sync && !captured_q) begin
                reg_rdata <= held_rdata_q;
            end
            captured_q <= ack_sync;
            reg_ack    <= ack_sync & captured_q;
        end
    end

endmodule
