module bist_sequencer #(
    parameter int ADDR_WIDTH = 10
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  start,
    output logic                  hold,
    output logic                  running,
    output logic                  done,

    output logic                  op_clear,
    output logic                  op_en,
    output logic                  op_valid,
    output logic                  op_write,
    output logic [ADDR_WIDTH-1:0] op_addr,
    output logic                  op_value,
    output logic                  op_checker,
    output logic                  op_last
);

endmodule
