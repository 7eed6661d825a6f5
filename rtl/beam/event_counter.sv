module event_counter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        event_pulse,
    output logic [15:0] count
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 16'd0;
        end else if (clear) begin
            count <= 16'(event_pulse);
        end else if (event_pulse && count != 16'hffff) begin
            count <= count + 16'd1;
        end
    end

endmodule
