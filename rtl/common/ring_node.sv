module ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    input  logic        in_valid,
    input  logic [7:0]  in_data,
    output logic        out_valid,
    output logic [7:0]  out_data,

    output logic [15:0] decode_addr,
    input  logic        decode_mapped,
    input  logic        decode_memory,

    output logic        core_req,
    output logic        core_write,
    output logic [15:0] core_addr,
    output logic [31:0] core_wdata,
    input  logic        core_pending,
    input  logic        core_rsp_valid,
    input  logic [31:0] core_rdata,
    input  logic        core_ready,
    input  logic        core_bist
);

endmodule
