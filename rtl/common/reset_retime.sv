module reset_retime (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic retimed_rst_n
);

    logic retimed;

    // one flop beside each level it feeds, so synthesis must not merge the copies
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retimed <= 1'b0;
        end else begin
            retimed <= 1'b1;
        end
    end

    // scan controls the reset straight from the pin
    assign retimed_rst_n = test_mode ? rst_n : retimed;

endmodule
