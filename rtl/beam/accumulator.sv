module accumulator #(
    parameter int CELLS = 1
) (
    input  logic               clk,
    input  logic               enable,
    input  logic               first,
    input  logic               select,
    input  logic signed [25:0] addend_low,
    input  logic signed [25:0] addend_high,
    input  logic               output_select,
    output logic signed [20:0] scaled
);

    // the addend is low + (high << 8), and the carry out of the low half reaches
    // the high half one step later, so that no adder is longer than 20 bits
    logic [17:0] low [CELLS];
    logic [17:0] high [CELLS];
    logic [1:0]  carry [CELLS];
    logic [35:0] extended_low;
    logic [35:0] extended_high;
    logic [19:0] low_sum;
    logic [17:0] high_sum;
    logic        entry;
    logic        output_entry;

    assign entry = (CELLS == 1) ? 1'b0 : select;
    assign output_entry = (CELLS == 1) ? 1'b0 : output_select;
    assign extended_low = 36'(addend_low);
    assign extended_high = 36'(addend_high) << 8;
    assign low_sum = (first ? 20'd0 : 20'(low[entry])) + 20'(extended_low[17:0]) + 20'(extended_high[17:0]);
    assign high_sum = (first ? 18'd0 : high[entry] + 18'(carry[entry]))
                      + extended_low[35:18] + extended_high[35:18];

    always_ff @(posedge clk) begin
        if (enable) begin
            low[entry] <= low_sum[17:0];
            carry[entry] <= low_sum[19:18];
            high[entry] <= high_sum;
        end
    end

    // the sum shifted right by 15, with the pending carry folded in
    assign scaled = {high[output_entry] + 18'(carry[output_entry]), low[output_entry][17:15]};

endmodule
