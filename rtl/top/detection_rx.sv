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

    logic        input_valid;
    logic [19:0] input_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]  filled;
    /* verilator lint_on UNUSEDSIGNAL */

    // input registers at the partition edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= det_valid;
        end
    end

    always_ff @(posedge clk) begin
        input_data <= det_data;
    end

    // four entries, one for each credit of the partition
    shift_fifo #(
        .WIDTH (20),
        .DEPTH (4)
    ) u_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (1'b0),
        .push      (input_valid),
        .push_data (input_data),
        .pop       (record_take),
        .head      (record),
        .filled    (filled)
    );

    assign record_valid = filled[0];
    assign empty = !filled[0] && !input_valid;

    // one credit for every record that leaves, written or dropped
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            det_credit <= 1'b0;
        end else begin
            det_credit <= record_take && filled[0];
        end
    end

endmodule
