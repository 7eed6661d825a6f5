module booth_multiplier #(
    parameter int A_WIDTH = 17,
    parameter int B_WIDTH = 16
) (
    input  logic                                  clk,
    input  logic signed [A_WIDTH-1:0]             multiplicand,
    input  logic signed [B_WIDTH-1:0]             multiplier,
    output logic signed [A_WIDTH+B_WIDTH/2-1:0]   low_part,
    output logic signed [A_WIDTH+B_WIDTH/2-1:0]   high_part
);

    localparam int DIGITS = B_WIDTH / 2;
    localparam int HALF = DIGITS / 2;
    localparam int PARTIAL_WIDTH = A_WIDTH + 1;
    localparam int SUM_WIDTH = A_WIDTH + B_WIDTH / 2;

    logic signed [PARTIAL_WIDTH-1:0] partial [DIGITS];
    logic        [DIGITS-1:0]        negate;
    logic signed [SUM_WIDTH-1:0]     low_sum;
    logic signed [SUM_WIDTH-1:0]     high_sum;

    // radix-4 digits
    always_comb begin
        for (int i = 0; i < DIGITS; i++) begin
            logic [2:0] triplet;
            logic signed [PARTIAL_WIDTH-1:0] multiple;
            triplet = {multiplier[2*i+1], multiplier[2*i], (i == 0) ? 1'b0 : multiplier[2*i-1]};
            case (triplet)
                3'b001, 3'b010, 3'b101, 3'b110: multiple = PARTIAL_WIDTH'(multiplicand);
                3'b011, 3'b100: multiple = PARTIAL_WIDTH'(multiplicand) <<< 1;
                default: multiple = '0;
            endcase
            negate[i] = triplet[2] & ~(triplet[1] & triplet[0]);
            partial[i] = negate[i] ? ~multiple : multiple;
        end
    end

    // the negate bits complete the ones' complement of each partial product
    always_comb begin
        low_sum = '0;
        high_sum = '0;
        for (int i = 0; i < HALF; i++) begin
            low_sum = low_sum + (SUM_WIDTH'(partial[i]) <<< (2 * i)) + (SUM_WIDTH'(negate[i]) << (2 * i));
            high_sum = high_sum + (SUM_WIDTH'(partial[HALF+i]) <<< (2 * i)) + (SUM_WIDTH'(negate[HALF+i]) << (2 * i));
        end
    end

    always_ff @(posedge clk) begin
        low_part <= low_sum;
        high_part <= high_sum;
    end

endmodule
