module mtd_beam #(
    parameter int DOPPLER_TAPS = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    input  logic [1:0]  smp_tag,
    input  logic [31:0] smp_data,

    output logic        det_valid,
    output logic [19:0] det_data,
    input  logic        det_credit,

    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    input  logic        bist_start,
    output logic        bist_done,
    output logic        bist_fail,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

endmodule
