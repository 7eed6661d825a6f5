module pulse_store (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        write_valid,
    input  logic        write_store,
    input  logic [9:0]  write_address,
    input  logic [63:0] write_data,

    input  logic        read_valid,
    input  logic        read_store,
    input  logic [9:0]  read_address,

    input  logic        engine_active,
    input  logic        engine_pending,
    input  logic [7:0]  engine_pair,
    output logic        overrun_event,

    output logic        store_a_valid,
    output logic        store_a_write,
    output logic [9:0]  store_a_address,
    output logic        store_b_valid,
    output logic        store_b_write,
    output logic [9:0]  store_b_address,
    output logic [63:0] store_data,
    output logic [63:0] store_mask
);

    // writes win the port, and the engine only reads a store that is not being written
    logic write_a;
    logic write_b;

    assign write_a = write_valid && !write_store;
    assign write_b = write_valid && write_store;

    assign store_a_valid = write_a || (read_valid && !read_store);
    assign store_a_write = write_a;
    assign store_a_address = write_a ? write_address : read_address;
    assign store_b_valid = write_b || (read_valid && read_store);
    assign store_b_write = write_b;
    assign store_b_address = write_b ? write_address : read_address;
    assign store_data = write_data;
    assign store_mask = {64{1'b1}};

    // pulse 0 of the next burst reaching a pair that the engine has not finished: the word holds
    // two samples, and each counts as an overrun, in this cycle and the next (writes come at least
    // two cycles apart)
    logic pulse0_write;
    logic unfinished;
    logic overrun_second;

    assign pulse0_write = write_a && write_address[9:8] == 2'd0;
    assign unfinished = engine_pending || (engine_active && write_address[7:0] >= engine_pair);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_event <= 1'b0;
            overrun_second <= 1'b0;
        end else begin
            overrun_second <= pulse0_write && unfinished;
            overrun_event <= (pulse0_write && unfinished) || overrun_second;
        end
    end

endmodule
