module booth_encoder #(
    parameter int WIDTH = 16
) (
    input  logic [WIDTH-1:0]   value,
    output logic [WIDTH/2-1:0] one,
    output logic [WIDTH/2-1:0] two,
    output logic [WIDTH/2-1:0] negate
);

    // radix-4 digits of a signed value: one, two and negate select the partial product
    always_comb begin
        for (int i = 0; i < WIDTH / 2; i++) begin
            logic [2:0] triplet;
            triplet = {value[2*i+1], value[2*i], (i == 0) ? 1'b0 : value[2*i-1]};
            one[i] = triplet[1] ^ triplet[0];
            two[i] = (triplet == 3'b011) || (triplet == 3'b100);
            negate[i] = triplet[2] & ~(triplet[1] & triplet[0]);
        end
    end

endmodule
