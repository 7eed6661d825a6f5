package ring_pkg;

    localparam logic [1:0] OP_WRITE = 2'd0;
    localparam logic [1:0] OP_READ = 2'd1;
    localparam logic [1:0] OP_FETCH = 2'd2;
    localparam logic [1:0] OP_RESERVED = 2'd3;

    localparam int STATUS_DONE = 0;
    localparam int STATUS_BUSY = 1;
    localparam int STATUS_NO_DATA = 2;
    localparam int STATUS_BAD_ADDRESS = 3;

    // crc-8, polynomial 0x07, most significant bit first
    function automatic logic [7:0] crc8_next(input logic [7:0] crc, input logic [7:0] data);
        logic [7:0] value;
        value = crc ^ data;
        for (int i = 0; i < 8; i++) begin
            value = value[7] ? {value[6:0], 1'b0} ^ 8'h07 : {value[6:0], 1'b0};
        end
        return value;
    endfunction

endpackage
