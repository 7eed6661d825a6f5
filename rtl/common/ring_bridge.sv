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

endmodule
