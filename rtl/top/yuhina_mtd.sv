module yuhina_mtd (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    input  logic [1:0]  beam0_tag,
    input  logic [31:0] beam0_data,
    input  logic [1:0]  beam1_tag,
    input  logic [31:0] beam1_data,
    input  logic [1:0]  beam2_tag,
    input  logic [31:0] beam2_data,
    input  logic [1:0]  beam3_tag,
    input  logic [31:0] beam3_data,

    input  logic [71:0] wx_in,
    output logic [71:0] wx_out,

    output logic        plot_valid,
    input  logic        plot_ready,
    output logic [63:0] plot_data,

    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [19:0] scan_in,
    output logic [19:0] scan_out
);

endmodule
