module complex_multiplier (
    input  logic               clk,
    input  logic        [31:0] sample,
    input  logic signed [15:0] weight_i,
    input  logic signed [15:0] weight_q,
    input  logic signed [16:0] weight_sum,
    output logic signed [32:0] product_i,
    output logic signed [32:0] product_q
);

    // three products instead of four:
    // i = xi * (wi + wq) - wq * (xi + xq), q = xi * (wi + wq) + wi * (xq - xi)
    logic signed [15:0] sample_i;
    logic signed [16:0] sample_sum;
    logic signed [16:0] sample_difference;

    // pre-adds
    always_ff @(posedge clk) begin
        sample_i <= sample[31:16];
        sample_sum <= 17'(signed'(sample[31:16])) + 17'(signed'(sample[15:0]));
        sample_difference <= 17'(signed'(sample[15:0])) - 17'(signed'(sample[31:16]));
    end

    // partial products
    logic signed [24:0] common_low;
    logic signed [24:0] common_high;
    logic signed [24:0] real_low;
    logic signed [24:0] real_high;
    logic signed [24:0] imaginary_low;
    logic signed [24:0] imaginary_high;

    booth_multiplier u_common (
        .clk          (clk),
        .multiplicand (weight_sum),
        .multiplier   (sample_i),
        .low_part     (common_low),
        .high_part    (common_high)
    );

    booth_multiplier u_real (
        .clk          (clk),
        .multiplicand (sample_sum),
        .multiplier   (weight_q),
        .low_part     (real_low),
        .high_part    (real_high)
    );

    booth_multiplier u_imaginary (
        .clk          (clk),
        .multiplicand (sample_difference),
        .multiplier   (weight_i),
        .low_part     (imaginary_low),
        .high_part    (imaginary_high)
    );

    // final sums
    always_ff @(posedge clk) begin
        product_i <= 33'(common_low) + (33'(common_high) <<< 8) - 33'(real_low) - (33'(real_high) <<< 8);
        product_q <= 33'(common_low) + (33'(common_high) <<< 8) + 33'(imaginary_low) + (33'(imaginary_high) <<< 8);
    end

endmodule
