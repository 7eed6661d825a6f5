module bist_port #(
    parameter int ADDR_WIDTH = 10,
    parameter int DATA_WIDTH = 64,
    parameter int SEQUENCE_WIDTH = ADDR_WIDTH
) (
    input  logic                      clk,
    input  logic                      rst_n,

    input  logic                      op_clear,
    input  logic                      op_run,
    input  logic                      op_en,
    input  logic                      op_valid,
    input  logic                      op_write,
    input  logic [SEQUENCE_WIDTH-1:0] op_addr,
    input  logic                      op_value,
    input  logic                      op_checker,
    input  logic                      op_last,

    output logic                      bist_en,
    output logic                      bist_men,
    output logic                      bist_wen,
    output logic                      bist_ren,
    output logic [ADDR_WIDTH-1:0]     bist_addr,
    output logic [DATA_WIDTH-1:0]     bist_data,
    output logic [DATA_WIDTH-1:0]     bist_mask,
    input  logic [DATA_WIDTH-1:0]     rd_data,

    output logic                      done,
    output logic                      fail,
    input  logic [2:0]                map_index,
    output logic [31:0]               map_word
);

    localparam int LANES = DATA_WIDTH / 8;

    function automatic logic [DATA_WIDTH-1:0] pattern(input logic value, input logic checkerboard, input logic odd_address);
        logic [DATA_WIDTH-1:0] word;
        for (int j = 0; j < DATA_WIDTH; j++) begin
            word[j] = value ^ (checkerboard & (j[0] ^ odd_address));
        end
        return word;
    endfunction

    logic in_range;

    if (SEQUENCE_WIDTH > ADDR_WIDTH) begin : g_range
        assign in_range = op_addr[SEQUENCE_WIDTH-1:ADDR_WIDTH] == '0;
    end else begin : g_full
        assign in_range = 1'b1;
    end

    // macro pins
    // the bist enable flop has no reset: op_en clears at once in reset, so it
    // clears on the first edge, one cycle after the bist memory enable
    always_ff @(posedge clk) begin
        bist_en <= op_en;
    end

    // The pipelines below load only while the sequencer runs, which lasts three cycles
    // past the fall of op_en, so the last read is still compared. bist_en must not get
    // this enable, since it clears on clock edges in reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
        end else if (op_run) begin
            bist_men <= op_valid & in_range;
            bist_wen <= op_valid & in_range & op_write;
            bist_ren <= op_valid & in_range & ~op_write;
        end
    end

    always_ff @(posedge clk) begin
        if (op_run) begin
            bist_addr <= op_addr[ADDR_WIDTH-1:0];
            bist_data <= pattern(op_value, op_checker, op_addr[0]);
        end
    end

    assign bist_mask = '1;

    // expected data, aligned with the capture register
    logic                  value_p;
    logic                  checker_p;
    logic                  last_p;
    logic                  read_d1;
    logic                  value_d1;
    logic                  checker_d1;
    logic                  last_d1;
    logic [ADDR_WIDTH-1:0] addr_d1;
    logic                  read_d2;
    logic                  value_d2;
    logic                  checker_d2;
    logic                  last_d2;
    logic [ADDR_WIDTH-1:0] addr_d2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_p <= 1'b0;
            read_d1 <= 1'b0;
            last_d1 <= 1'b0;
            read_d2 <= 1'b0;
            last_d2 <= 1'b0;
        end else if (op_run) begin
            last_p <= op_last;
            read_d1 <= bist_ren;
            last_d1 <= last_p;
            read_d2 <= read_d1;
            last_d2 <= last_d1;
        end
    end

    always_ff @(posedge clk) begin
        if (op_run) begin
            value_p <= op_value;
            checker_p <= op_checker;
            value_d1 <= value_p;
            checker_d1 <= checker_p;
            addr_d1 <= bist_addr;
            value_d2 <= value_d1;
            checker_d2 <= checker_d1;
            addr_d2 <= addr_d1;
        end
    end

    // compare
    logic [DATA_WIDTH-1:0] difference;
    logic [LANES-1:0]      lanes;
    logic                  check_fail;
    logic                  check_last;
    logic [LANES-1:0]      check_lanes;
    logic [ADDR_WIDTH-1:0] check_addr;

    assign difference = rd_data ^ pattern(value_d2, checker_d2, addr_d2[0]);

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            lanes[i] = |difference[8 * i +: 8];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_fail <= 1'b0;
            check_last <= 1'b0;
        end else if (op_run) begin
            check_fail <= read_d2 & (|lanes);
            check_last <= last_d2;
        end
    end

    always_ff @(posedge clk) begin
        if (op_run) begin
            check_lanes <= lanes;
            check_addr <= addr_d2;
        end
    end

    // fail map
    logic [7:0]            fail_count;
    logic [LANES-1:0]      lane_or;
    logic [2:0]            entries;
    logic                  overflow;
    logic [ADDR_WIDTH-1:0] entry_addr [4];
    logic [LANES-1:0]      entry_lanes [4];
    logic [3:0]            match;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            match[i] = (3'(i) < entries) && entry_addr[i] == check_addr;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_count <= 8'h00;
            lane_or <= '0;
            entries <= 3'd0;
            overflow <= 1'b0;
            done <= 1'b0;
            for (int i = 0; i < 4; i++) begin
                entry_addr[i] <= '0;
                entry_lanes[i] <= '0;
            end
        end else if (op_clear) begin
            fail_count <= 8'h00;
            lane_or <= '0;
            entries <= 3'd0;
            overflow <= 1'b0;
            done <= 1'b0;
            for (int i = 0; i < 4; i++) begin
                entry_addr[i] <= '0;
                entry_lanes[i] <= '0;
            end
        end else begin
            if (check_last) begin
                done <= 1'b1;
            end
            if (check_fail) begin
                if (fail_count != 8'hff) begin
                    fail_count <= fail_count + 8'h01;
                end
                lane_or <= lane_or | check_lanes;
                if (match != 4'b0000) begin
                    for (int i = 0; i < 4; i++) begin
                        if (match[i]) begin
                            entry_lanes[i] <= entry_lanes[i] | check_lanes;
                        end
                    end
                end else if (entries != 3'd4) begin
                    entry_addr[entries[1:0]] <= check_addr;
                    entry_lanes[entries[1:0]] <= check_lanes;
                    entries <= entries + 3'd1;
                end else begin
                    overflow <= 1'b1;
                end
            end
        end
    end

    assign fail = fail_count != 8'h00;

    // register read
    logic [1:0] entry_index;

    assign entry_index = map_index[1:0] - 2'd1;

    always_comb begin
        map_word = 32'h0000_0000;
        case (map_index)
            3'd0: begin
                map_word[7:0] = fail_count;
                map_word[8 +: LANES] = lane_or;
                map_word[18:16] = entries;
                map_word[31] = overflow;
            end
            3'd1, 3'd2, 3'd3, 3'd4: begin
                map_word[ADDR_WIDTH-1:0] = entry_addr[entry_index];
                map_word[16 +: LANES] = entry_lanes[entry_index];
                map_word[31] = entries > {1'b0, entry_index};
            end
            default: begin
                map_word = 32'h0000_0000;
            end
        endcase
    end

endmodule
