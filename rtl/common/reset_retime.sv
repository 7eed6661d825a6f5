module reset_retime (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic retimed_rst_n
);

endmodule
