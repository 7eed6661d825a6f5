module booth_multiplier #(
    parameter int A_WIDTH = 17,
    parameter int DIGITS = 8
) (
    input  logic                               clk,
    input  logic                               enable,
    input  logic signed [A_WIDTH-1:0]          multiplicand,
    input  logic        [DIGITS-1:0]           digit_one,
    input  logic        [DIGITS-1:0]           digit_two,
    input  logic        [DIGITS-1:0]           digit_negate,
    output logic signed [A_WIDTH+DIGITS-1:0]   low_part,
    output logic signed [A_WIDTH+DIGITS-1:0]   high_part
);

    localparam int HALF = DIGITS / 2;
    localparam int PARTIAL_WIDTH = A_WIDTH + 1;
    localparam int SUM_WIDTH = A_WIDTH + DIGITS;

    logic signed [PARTIAL_WIDTH-1:0] partial [DIGITS];
    logic signed [SUM_WIDTH-1:0]     low_sum;
    logic signed [SUM_WIDTH-1:0]     high_sum;

    // partial products
    always_comb begin
        for (int i = 0; i < DIGITS; i++) begin
            logic signed [PARTIAL_WIDTH-1:0] multiple;
            if (digit_one[i]) begin
                multiple = PARTIAL_WIDTH'(multiplicand);
            end else if (digit_two[i]) begin
                multiple = PARTIAL_WIDTH'(multiplicand) <<< 1;
            end else begin
                multiple = '0;
            end
            partial[i] = digit_negate[i] ? ~multiple : multiple;
        end
    end

    // the negate bits complete the ones' complement of each partial product
    always_comb begin
        low_sum = '0;
        high_sum = '0;
        for (int i = 0; i < HALF; i++) begin
            low_sum = low_sum + (SUM_WIDTH'(partial[i]) <<< (2 * i)) + (SUM_WIDTH'(digit_negate[i]) << (2 * i));
            high_sum = high_sum + (SUM_WIDTH'(partial[HALF+i]) <<< (2 * i)) + (SUM_WIDTH'(digit_negate[HALF+i]) << (2 * i));
        end
    end

    always_ff @(posedge clk) begin
        if (enable) begin
            low_part <= low_sum;
            high_part <= high_sum;
        end
    end

endmodule
