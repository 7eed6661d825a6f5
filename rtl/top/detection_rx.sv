module detection_rx (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        det_valid,
    input  logic [19:0] det_data,
    output logic        det_credit,

    output logic        record_valid,
    output logic [19:0] record,
    input  logic        record_take,
    output logic        empty
);

    logic        arrived;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]  filled;
    /* verilator lint_on UNUSEDSIGNAL */

    // records go straight into the fifo, and the one that arrived in the last
    // cycle stays hidden, so the fifo entry serves as the input register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrived <= 1'b0;
        end else begin
            arrived <= det_valid;
        end
    end

    // four entries, one for each credit of the partition
    shift_fifo #(
        .WIDTH (20),
        .DEPTH (4)
    ) u_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (1'b0),
        .push      (det_valid),
        .push_data (det_data),
        .pop       (record_take),
        .head      (record),
        .filled    (filled)
    );

    assign record_valid = filled[0] && !(arrived && !filled[1]);
    assign empty = !filled[0];

    // one credit for every record that leaves, written or dropped
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            det_credit <= 1'b0;
        end else begin
            det_credit <= record_take && record_valid;
        end
    end

endmodule
