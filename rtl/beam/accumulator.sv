module accumulator (
    input  logic               clk,
    input  logic               enable,
    input  logic               first,
    input  logic signed [32:0] addend,
    output logic signed [20:0] scaled
);

    // the carry out of the low half reaches the high half one step later,
    // so that neither adder is longer than 18 bits
    logic [17:0] low;
    logic [17:0] high;
    logic        carry;
    logic [35:0] extended;
    logic [18:0] low_sum;
    logic [17:0] high_sum;

    assign extended = 36'(addend);
    assign low_sum = (first ? 19'd0 : {1'b0, low}) + {1'b0, extended[17:0]};
    assign high_sum = (first ? 18'd0 : high) + extended[35:18] + 18'(carry && !first);

    always_ff @(posedge clk) begin
        if (enable) begin
            low <= low_sum[17:0];
            carry <= low_sum[18];
            high <= high_sum;
        end
    end

    // the sum shifted right by 15, with the pending carry folded in
    assign scaled = {high + 18'(carry), low[17:15]};

endmodule
