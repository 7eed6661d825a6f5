module complex_multiplier (
    input  logic               clk,
    input  logic               enable,
    input  logic        [31:0] sample,
    input  logic        [7:0]  weight_i_one,
    input  logic        [7:0]  weight_i_two,
    input  logic        [7:0]  weight_i_negate,
    input  logic        [7:0]  weight_q_one,
    input  logic        [7:0]  weight_q_two,
    input  logic        [7:0]  weight_q_negate,
    input  logic signed [16:0] weight_sum,
    output logic signed [25:0] product_i_low,
    output logic signed [25:0] product_i_high,
    output logic signed [25:0] product_q_low,
    output logic signed [25:0] product_q_high
);

    // three products instead of four:
    // i = xi * (wi + wq) - wq * (xi + xq), q = xi * (wi + wq) + wi * (xq - xi)
    logic [7:0]         sample_i_one;
    logic [7:0]         sample_i_two;
    logic [7:0]         sample_i_negate;
    logic [7:0]         encoded_one;
    logic [7:0]         encoded_two;
    logic [7:0]         encoded_negate;
    logic signed [16:0] sample_sum;
    logic signed [16:0] sample_difference;

    booth_encoder u_encoder (
        .value  (sample[31:16]),
        .one    (encoded_one),
        .two    (encoded_two),
        .negate (encoded_negate)
    );

    // pre-adds and digits
    always_ff @(posedge clk) begin
        if (enable) begin
            sample_i_one <= encoded_one;
            sample_i_two <= encoded_two;
            sample_i_negate <= encoded_negate;
            sample_sum <= 17'(signed'(sample[31:16])) + 17'(signed'(sample[15:0]));
            sample_difference <= 17'(signed'(sample[15:0])) - 17'(signed'(sample[31:16]));
        end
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
        .enable       (enable),
        .multiplicand (weight_sum),
        .digit_one    (sample_i_one),
        .digit_two    (sample_i_two),
        .digit_negate (sample_i_negate),
        .low_part     (common_low),
        .high_part    (common_high)
    );

    booth_multiplier u_real (
        .clk          (clk),
        .enable       (enable),
        .multiplicand (sample_sum),
        .digit_one    (weight_q_one),
        .digit_two    (weight_q_two),
        .digit_negate (weight_q_negate),
        .low_part     (real_low),
        .high_part    (real_high)
    );

    booth_multiplier u_imaginary (
        .clk          (clk),
        .enable       (enable),
        .multiplicand (sample_difference),
        .digit_one    (weight_i_one),
        .digit_two    (weight_i_two),
        .digit_negate (weight_i_negate),
        .low_part     (imaginary_low),
        .high_part    (imaginary_high)
    );

    // the products stay in two parts, low + (high << 8), for the accumulators
    always_ff @(posedge clk) begin
        if (enable) begin
            product_i_low <= 26'(common_low) - 26'(real_low);
            product_i_high <= 26'(common_high) - 26'(real_high);
            product_q_low <= 26'(common_low) + 26'(imaginary_low);
            product_q_high <= 26'(common_high) + 26'(imaginary_high);
        end
    end

endmodule
