module weather_stage (
    input  logic        clk,
    input  logic [71:0] d,
    output logic [71:0] q
);

    always_ff @(posedge clk) begin
        q <= d;
    end

endmodule
