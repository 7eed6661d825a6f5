module ring_bridge (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        clk,
    input  logic        rst_n,

    input  logic        core_req,
    input  logic        core_write,
    input  logic [15:0] core_addr,
    input  logic [31:0] core_wdata,
    output logic        core_pending,
    output logic        core_rsp_valid,
    output logic [31:0] core_rdata,
    output logic        core_ready,
    output logic        core_bist,

    input  logic        bist_hold,
    output logic        reg_valid,
    output logic        reg_write,
    output logic [15:0] reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_done,
    input  logic [31:0] reg_rdata
);

    logic        request;
    logic        ack_ring;
    logic        active_ring;

    logic        request_core;
    logic        active;
    logic        ack;
    logic [31:0] read_data;
    logic        ready;
    logic        bist;

    // ring side request
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            request <= 1'b0;
        end else if (core_req) begin
            request <= 1'b1;
        end else if (ack_ring) begin
            request <= 1'b0;
        end
    end

    sync_bit u_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (ack),
        .q     (ack_ring)
    );

    sync_bit u_active_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (active),
        .q     (active_ring)
    );

    sync_bit u_ready_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (ready),
        .q     (core_ready)
    );

    sync_bit u_bist_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (bist),
        .q     (core_bist)
    );

    // read_data is a qualified crossing: it loads on the same clk edge as ack rises and
    // holds until the next request, which the ring side issues only after ack has fallen.
    // ack reaches the ring side through the two-flop synchronizer u_ack_sync, and the ring
    // node loads read_data on the ring_clk edge after ack_ring rises, at least two ring_clk
    // periods after read_data changed; the constraints bound the crossing to 10 ns.
    assign core_pending = request | active_ring | ack_ring;
    assign core_rsp_valid = request & ack_ring & ~core_write;
    assign core_rdata = read_data;

    // clk side
    sync_bit u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_core)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
            bist <= 1'b0;
        end else begin
            ready <= 1'b1;
            bist <= bist_hold;
        end
    end

    // core_write, core_addr and core_wdata are a qualified crossing: the ring
    // node holds them from before request rises until ack has come back to it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            ack <= 1'b0;
            reg_valid <= 1'b0;
            reg_write <= 1'b0;
            reg_addr <= 16'h0000;
            reg_wdata <= 32'h0000_0000;
        end else begin
            reg_valid <= 1'b0;
            if (!active && request_core) begin
                active <= 1'b1;
                reg_valid <= 1'b1;
                reg_write <= core_write;
                reg_addr <= core_addr;
                reg_wdata <= core_wdata;
            end else if (active && !ack && reg_done) begin
                ack <= 1'b1;
            end else if (ack && !request_core) begin
                ack <= 1'b0;
                active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (active && !ack && reg_done) begin
            read_data <= reg_rdata;
        end
    end

endmodule
