module shift_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,

    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,

    output logic [WIDTH-1:0] head,
    output logic [DEPTH-1:0] filled
);

    // entry 0 is the head, so the head leaves straight from a register
    logic [WIDTH-1:0] entry [DEPTH];
    logic [DEPTH-1:0] kept;
    logic [DEPTH-1:0] load;

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            if (pop) begin
                kept[i] = (i + 1 < DEPTH) ? filled[(i + 1) % DEPTH] : 1'b0;
            end else begin
                kept[i] = filled[i];
            end
        end
    end

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            load[i] = push && !kept[i] && (i == 0 || kept[(i + DEPTH - 1) % DEPTH]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filled <= '0;
        end else if (clear) begin
            filled <= '0;
        end else begin
            filled <= kept | load;
        end
    end

    // an entry that is free afterwards takes the push data whether or not a push comes, so the
    // late push request reaches only the fill flags
    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (pop && i + 1 < DEPTH && filled[(i + 1) % DEPTH]) begin
                entry[i] <= entry[(i + 1) % DEPTH];
            end else if (!kept[i]) begin
                entry[i] <= push_data;
            end
        end
    end

    assign head = entry[0];

endmodule
