module plot_output (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        plot_in_valid,
    input  logic [63:0] plot_in,
    output logic        plot_in_taken,

    input  logic        closing_valid,
    input  logic [63:0] closing,
    output logic        closing_taken,
    output logic        closing_full,

    output logic        plot_valid,
    input  logic        plot_ready,
    output logic [63:0] plot_data
);

    localparam int DEPTH = 3;

    logic [DEPTH-1:0] filled;
    logic [63:0]      push_data;

    // a plot needs three free entries, so two are always left for closing reports
    assign closing_full = filled[DEPTH-1];
    assign closing_taken = closing_valid && !filled[DEPTH-1];
    assign plot_in_taken = plot_in_valid && !closing_valid && !filled[DEPTH-3];
    assign push_data = closing_valid ? closing : plot_in;

    shift_fifo #(
        .WIDTH (64),
        .DEPTH (DEPTH)
    ) u_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (1'b0),
        .push      (closing_taken || plot_in_taken),
        .push_data (push_data),
        .pop       (plot_valid && plot_ready),
        .head      (plot_data),
        .filled    (filled)
    );

    assign plot_valid = filled[0];

endmodule
