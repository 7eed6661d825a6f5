module bist_port #(
    parameter int ADDR_WIDTH = 10,
    parameter int DATA_WIDTH = 64,
    parameter int SEQUENCE_WIDTH = ADDR_WIDTH
) (
    input  logic                      clk,
    input  logic                      rst_n,

    input  logic                      op_clear,
    input  logic                      op_en,
    input  logic                      op_valid,
    input  logic                      op_write,
    input  logic [SEQUENCE_WIDTH-1:0] op_addr,
    input  logic                      op_value,
    input  logic                      op_checker,
    input  logic                      op_last,

    output logic                      bist_en,
    output logic                      bist_men,
    output logic                      bist_wen,
    output logic                      bist_ren,
    output logic [ADDR_WIDTH-1:0]     bist_addr,
    output logic [DATA_WIDTH-1:0]     bist_data,
    output logic [DATA_WIDTH-1:0]     bist_mask,
    input  logic [DATA_WIDTH-1:0]     rd_data,

    output logic                      done,
    output logic                      fail,
    input  logic [2:0]                map_index,
    output logic [31:0]               map_word
);

endmodule
