module accumulator #(
    parameter int CELLS = 1
) (
    input  logic               clk,
    input  logic               enable,
    input  logic               first,
    input  logic               select,
    input  logic signed [32:0] addend,
    input  logic               output_select,
    output logic signed [20:0] scaled
);

    // the carry out of the low half reaches the high half one step later,
    // so that neither adder is longer than 18 bits
    logic [17:0] low [CELLS];
    logic [17:0] high [CELLS];
    logic        carry [CELLS];
    logic [35:0] extended;
    logic [18:0] low_sum;
    logic [17:0] high_sum;
    logic        entry;
    logic        output_entry;

    assign entry = (CELLS == 1) ? 1'b0 : select;
    assign output_entry = (CELLS == 1) ? 1'b0 : output_select;
    assign extended = 36'(addend);
    assign low_sum = (first ? 19'd0 : {1'b0, low[entry]}) + {1'b0, extended[17:0]};
    assign high_sum = (first ? 18'd0 : high[entry]) + extended[35:18] + 18'(carry[entry] && !first);

    always_ff @(posedge clk) begin
        if (enable) begin
            low[entry] <= low_sum[17:0];
            carry[entry] <= low_sum[18];
            high[entry] <= high_sum;
        end
    end

    // the sum shifted right by 15, with the pending carry folded in
    assign scaled = {high[output_entry] + 18'(carry[output_entry]), low[output_entry][17:15]};

endmodule
