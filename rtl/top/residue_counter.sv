module residue_counter (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       clear,
    input  logic       load,
    input  logic [8:0] load_value,
    input  logic       advance,
    input  logic [8:0] last,
    output logic [8:0] residue
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            residue <= '0;
        end else if (clear) begin
            residue <= '0;
        end else if (load) begin
            residue <= load_value;
        end else if (advance) begin
            if (residue == last) begin
                residue <= '0;
            end else begin
                residue <= residue + 9'd1;
            end
        end
    end

endmodule
