module log_magnitude (
    input  logic [21:0] magnitude,
    output logic [7:0]  level
);

    logic [4:0]  exponent;
    logic        nonzero;
    logic [3:0]  fraction;
    logic [2:0]  step;

    // leading one
    always_comb begin
        exponent = '0;
        nonzero = 1'b0;
        for (int i = 0; i < 22; i++) begin
            if (magnitude[i]) begin
                exponent = 5'(i);
                nonzero = 1'b1;
            end
        end
    end

    // the four bits below the leading one
    assign fraction = 4'((magnitude << (5'd21 - exponent)) >> 17);

    always_comb begin
        case (fraction)
            4'd0: step = 3'd0;
            4'd1, 4'd2: step = 3'd1;
            4'd3: step = 3'd2;
            4'd4, 4'd5: step = 3'd3;
            4'd6, 4'd7: step = 3'd4;
            4'd8, 4'd9: step = 3'd5;
            4'd10, 4'd11, 4'd12: step = 3'd6;
            default: step = 3'd7;
        endcase
    end

    // table values stay below 8, so the sum is a concatenation
    assign level = nonzero ? {exponent + 5'd1, step} : 8'd0;

endmodule
