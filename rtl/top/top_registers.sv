module top_registers (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             reg_valid,
    input  logic             reg_write,
    input  logic [15:0]      reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]      reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic             reg_done,
    output logic [31:0]      reg_rdata,

    input  logic [15:0]      decode_addr,
    output logic             decode_mapped,
    output logic             decode_memory,

    output logic [3:0][8:0]  prf_last,
    output logic [12:0]      unfold_cells,
    output logic [8:0]       velocity_bins,
    output logic [3:0][15:0] velocity_step,
    output logic [2:0]       pass_bursts,
    output logic             vote_all,

    output logic             bist_start,
    output logic             engine_start,
    input  logic [4:0]       bist_done,
    input  logic [4:0]       bist_fail,
    output logic [2:0]       map_index,
    input  logic [3:0][31:0] map_word,

    input  logic [15:0]      dwell_next,
    input  logic             link_error,
    input  logic             cap_event,
    input  logic             incomplete_event,
    input  logic             overrun_event,
    input  logic [2:0]       dropped_records,
    input  logic [3:0]       dropped_candidates
);

    localparam logic [15:0] CONTROL = 16'h0010;
    localparam logic [15:0] BIST_STATUS = 16'h0011;
    localparam logic [15:0] STICKY = 16'h0012;
    localparam logic [15:0] DWELL = 16'h0013;
    localparam logic [15:0] RECORDS = 16'h0014;
    localparam logic [15:0] CANDIDATES = 16'h0015;
    localparam logic [15:0] UNFOLD = 16'h0024;
    localparam logic [15:0] VELOCITY = 16'h0025;
    localparam logic [15:0] COINCIDENCE = 16'h0026;

    function automatic logic [12:0] clamp(input logic [12:0] value, input logic [12:0] low, input logic [12:0] high);
        if (value < low) begin
            clamp = low;
        end else if (value > high) begin
            clamp = high;
        end else begin
            clamp = value;
        end
    endfunction

    // N_k clamped to 64 to 512, less one, with the decrement beside the compares
    function automatic logic [8:0] last_residue(input logic [9:0] value);
        if (value < 10'd64) begin
            last_residue = 9'd63;
        end else if (value > 10'd512) begin
            last_residue = 9'd511;
        end else begin
            last_residue = 9'(value - 10'd1);
        end
    endfunction

    function automatic logic [15:0] saturate_add(input logic [15:0] value, input logic [3:0] increment);
        logic [16:0] sum;
        sum = {1'b0, value} + 17'(increment);
        saturate_add = sum[16] ? 16'hffff : sum[15:0];
    endfunction

    // address decode for the ring node
    function automatic logic mapped(input logic [15:0] addr);
        mapped = 1'b0;
        if (addr[15:6] == 10'd0) begin
            if (addr[5:3] == 3'b010) begin
                mapped = addr[2:0] <= 3'd5;
            end else if (addr[5:3] == 3'b100) begin
                mapped = addr[2:0] <= 3'd6;
            end else if (addr[5:3] == 3'b101) begin
                mapped = addr[2:0] <= 3'd3;
            end
        end else if (addr[15:5] == 11'd2) begin
            mapped = addr[2:0] <= 3'd4;
        end
    endfunction

    assign decode_mapped = mapped(decode_addr);
    assign decode_memory = 1'b0;

    logic        write;
    logic [4:0]  bist_settle;
    logic        bist_running;
    logic [3:0]  sticky;
    logic [15:0] records_dropped;
    logic [15:0] candidates_dropped;
    logic        read_second;
    logic        read_step;
    logic [31:0] map_held;
    logic        count_step;

    assign write = reg_valid && reg_write;
    assign read_step = reg_valid || read_second;
    assign count_step = write || overrun_event || incomplete_event || cap_event || link_error
                        || dropped_records != 3'd0 || dropped_candidates != 4'd0;

    // configuration
    // N_k is kept as N_k - 1, the last residue, which is what the engine compares against
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 4; k++) begin
                prf_last[k] <= 9'd511;
                velocity_step[k] <= 16'd0;
            end
            unfold_cells <= 13'd4096;
            velocity_bins <= 9'd256;
        end else if (write) begin
            for (int k = 0; k < 4; k++) begin
                if (reg_addr == 16'h0020 + 16'(k)) begin
                    prf_last[k] <= last_residue(reg_wdata[9:0]);
                end
                if (reg_addr == 16'h0028 + 16'(k)) begin
                    velocity_step[k] <= reg_wdata[15:0];
                end
            end
            if (reg_addr == UNFOLD) begin
                unfold_cells <= clamp(reg_wdata[12:0], 13'd1, 13'd4096);
            end
            if (reg_addr == VELOCITY) begin
                velocity_bins <= 9'(clamp(13'(reg_wdata[8:0]), 13'd1, 13'd256));
            end
        end
    end

    // coincidence rule
    // PASS_BURSTS is kept as written after clamping to 2 to 4, and VOTE_BURSTS as one bit, set for 4
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_bursts <= 3'd3;
            vote_all <= 1'b0;
        end else if (write && reg_addr == COINCIDENCE) begin
            pass_bursts <= 3'(clamp(13'(reg_wdata[2:0]), 13'd2, 13'd4));
            vote_all <= reg_wdata[6:4] >= 3'd4;
        end
    end

    // bist start
    // the top's own engine starts one cycle later because the partitions register bist_start at their edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_start <= 1'b0;
            engine_start <= 1'b0;
            bist_running <= 1'b0;
            bist_settle <= '0;
        end else begin
            bist_start <= write && reg_addr == CONTROL && reg_wdata[0] && !bist_running;
            engine_start <= bist_start;
            if (bist_start) begin
                bist_running <= 1'b1;
                bist_settle <= 5'd16;
            end else if (bist_settle != 5'd0) begin
                bist_settle <= bist_settle - 5'd1;
            end else if (&bist_done) begin
                bist_running <= 1'b0;
            end
        end
    end

    // sticky errors and counters
    // an event in the cycle of a clearing write is kept
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky <= '0;
            records_dropped <= '0;
            candidates_dropped <= '0;
        end else if (count_step) begin
            if (write && reg_addr == STICKY) begin
                sticky <= sticky & ~reg_wdata[3:0] | {overrun_event, incomplete_event, cap_event, link_error};
            end else begin
                sticky <= sticky | {overrun_event, incomplete_event, cap_event, link_error};
            end
            if (write && reg_addr == RECORDS) begin
                records_dropped <= 16'(dropped_records);
            end else begin
                records_dropped <= saturate_add(records_dropped, 4'(dropped_records));
            end
            if (write && reg_addr == CANDIDATES) begin
                candidates_dropped <= 16'(dropped_candidates);
            end else begin
                candidates_dropped <= saturate_add(candidates_dropped, dropped_candidates);
            end
        end
    end

    // read data
    // a request takes two cycles, the first to fetch the fail map word from the bank's port, because
    // the four ports sit at their banks across the top region; the bridge holds the address meanwhile
    assign map_index = reg_addr[2:0];

    // loaded only in the two cycles of a request
    always_ff @(posedge clk) begin
        if (read_step) begin
            map_held <= map_word[reg_addr[4:3]];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_second <= 1'b0;
            reg_done <= 1'b0;
        end else begin
            read_second <= reg_valid;
            reg_done <= read_second;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_rdata <= '0;
        end else if (read_step) begin
            reg_rdata <= '0;
            case (reg_addr)
                BIST_STATUS: reg_rdata <= {21'd0, bist_running, bist_fail, bist_done};
                STICKY: reg_rdata <= {28'd0, sticky};
                DWELL: reg_rdata <= {16'd0, dwell_next};
                RECORDS: reg_rdata <= {16'd0, records_dropped};
                CANDIDATES: reg_rdata <= {16'd0, candidates_dropped};
                UNFOLD: reg_rdata <= {19'd0, unfold_cells};
                VELOCITY: reg_rdata <= {23'd0, velocity_bins};
                COINCIDENCE: reg_rdata <= {25'd0, vote_all ? 3'd4 : 3'd3, 1'b0, pass_bursts};
                default: begin
                    if (reg_addr[15:2] == 14'h0008) begin
                        reg_rdata <= {22'd0, 10'(prf_last[reg_addr[1:0]]) + 10'd1};
                    end else if (reg_addr[15:2] == 14'h000a) begin
                        reg_rdata <= {16'd0, velocity_step[reg_addr[1:0]]};
                    end else if (reg_addr[15:5] == 11'd2 && reg_addr[2:0] <= 3'd4) begin
                        reg_rdata <= map_held;
                    end
                end
            endcase
        end
    end

endmodule
