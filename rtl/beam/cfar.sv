module cfar (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         abort,

    input  logic         level_valid,
    input  logic [5:0]   level_cell,
    input  logic [2:0]   level_filter,
    input  logic [7:0]   level_value,

    input  logic         pair_valid,
    output logic         pair_ready,
    input  logic [7:0]   pair_index,
    input  logic [1:0]   pair_burst,
    input  logic         pair_dwell,
    input  logic         pair_void,
    output logic         pair_release,

    input  logic [31:0]  thresholds,
    input  logic [39:0]  intervals,

    output logic         window_valid,
    output logic         window_write,
    output logic [5:0]   window_address,
    output logic [63:0]  window_data,
    output logic [63:0]  window_mask,
    input  logic [63:0]  window_rd_data,

    input  logic         record_space,
    output logic         record_valid,
    output logic [19:0]  record_data
);

    // steps: one per arriving cell c, then 17 flush steps, each evaluating r = c - 17
    logic [4:0]  step_cycle;
    logic        step_busy;
    logic        half;
    logic        flushing;
    logic [9:0]  flush_cell;
    logic [9:0]  current_cell;
    logic        arrival;
    logic        step_start;
    logic        step_done;
    logic        filter_update;
    logic        filter_evaluate;
    logic        restart;

    logic [7:0]  buffer_index;
    logic [1:0]  buffer_burst;
    logic        buffer_dwell;
    logic        buffer_void;
    logic        buffer_full;

    assign arrival = !flushing;
    assign current_cell = flushing ? flush_cell : {1'b0, buffer_index, half};
    assign step_start = !step_busy && record_space && (flushing || buffer_full);
    assign step_done = step_busy && step_cycle == 5'd17;
    assign filter_update = step_busy && step_cycle >= 5'd8 && step_cycle <= 5'd15;
    assign filter_evaluate = step_busy && step_cycle >= 5'd9 && step_cycle <= 5'd16;
    assign pair_ready = !buffer_full;

    // a level write takes the window port, and a step that loses one of its reads
    // starts again. Writes come in pairs at least eight cycles apart, so the second
    // attempt always finds the five free cycles that it needs.
    assign restart = level_valid && step_busy && step_cycle <= 5'd4;

    // descriptor of the pair whose levels are in the window
    always_ff @(posedge clk) begin
        if (pair_valid && pair_ready) begin
            buffer_index <= pair_index;
            buffer_burst <= pair_burst;
            buffer_dwell <= pair_dwell;
            buffer_void <= pair_void;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_full <= 1'b0;
            step_busy <= 1'b0;
            step_cycle <= 5'd0;
            half <= 1'b0;
            flushing <= 1'b0;
            flush_cell <= 10'd512;
            pair_release <= 1'b0;
        end else if (abort) begin
            buffer_full <= 1'b0;
            step_busy <= 1'b0;
            step_cycle <= 5'd0;
            half <= 1'b0;
            flushing <= 1'b0;
            pair_release <= 1'b0;
        end else begin
            pair_release <= 1'b0;
            if (pair_valid && pair_ready) begin
                buffer_full <= 1'b1;
            end
            if (step_start) begin
                step_busy <= 1'b1;
            end
            if (step_busy) begin
                step_cycle <= (step_done || restart) ? 5'd0 : step_cycle + 5'd1;
            end
            if (step_done) begin
                step_busy <= 1'b0;
                if (flushing) begin
                    flush_cell <= flush_cell + 10'd1;
                    if (flush_cell == 10'd528) begin
                        flushing <= 1'b0;
                    end
                end else begin
                    half <= !half;
                    if (half) begin
                        buffer_full <= 1'b0;
                        pair_release <= 1'b1;
                        if (buffer_index == 8'd255) begin
                            flushing <= 1'b1;
                            flush_cell <= 10'd512;
                        end
                    end
                end
            end
        end
    end

    // burst settings, taken at cell 0
    logic [1:0]  burst;
    logic        dwell;
    logic [7:0]  threshold;
    logic [9:0]  limit;
    logic        burst_start;

    assign burst_start = step_start && arrival && buffer_index == 8'd0 && !half;

    always_ff @(posedge clk) begin
        if (burst_start) begin
            burst <= buffer_burst;
            dwell <= buffer_dwell;
            threshold <= thresholds[8*buffer_burst +: 8];
        end
    end

    // cells of a void pair and beyond count as outside the range
    always_ff @(posedge clk) begin
        if (burst_start) begin
            limit <= buffer_void ? 10'd0 : intervals[10*buffer_burst +: 10];
        end else if (step_start && arrival && buffer_void && !half && limit > {1'b0, buffer_index, 1'b0}) begin
            limit <= {1'b0, buffer_index, 1'b0};
        end
    end

    // window reads: the arriving cell, then the four cells of the sums and the test
    logic       step_read;
    logic [5:0] step_address;
    logic [5:0] lag_near;
    logic [5:0] lag_far;
    logic [5:0] lead_far;
    logic [9:0] under_test;

    assign lag_near = current_cell[5:0] - 6'd19;
    assign lag_far = current_cell[5:0] - 6'd35;
    assign lead_far = current_cell[5:0] - 6'd16;
    assign under_test = current_cell - 10'd17;

    always_comb begin
        step_read = 1'b0;
        step_address = current_cell[5:0];
        if (step_busy) begin
            case (step_cycle)
                5'd0: begin
                    step_read = arrival;
                end
                5'd1: begin
                    step_read = 1'b1;
                    step_address = lag_near;
                end
                5'd2: begin
                    step_read = 1'b1;
                    step_address = lag_far;
                end
                5'd3: begin
                    step_read = arrival;
                    step_address = lead_far;
                end
                5'd4: begin
                    step_read = 1'b1;
                    step_address = under_test[5:0];
                end
                default: begin
                    step_read = 1'b0;
                end
            endcase
        end
    end

    // level writes through the byte mask of their filter
    logic [7:0] level_lane;

    assign level_lane = 8'd1 << level_filter;

    assign window_valid = level_valid || step_read;
    assign window_write = level_valid;
    assign window_address = level_valid ? level_cell : step_address;
    assign window_data = {8{level_value}};

    for (genvar f = 0; f < 8; f++) begin : g_lane_mask
        assign window_mask[8*f +: 8] = {8{level_lane[f]}};
    end

    // read words, rotated by a byte every cycle of a step; each is loaded turned
    // back by the cycles left until cycle 8, so that filter 0 is at the bottom then
    logic [63:0] arriving_level;
    logic [63:0] entering_lag;
    logic [63:0] leaving_lag;
    logic [63:0] leaving_lead;
    logic [63:0] tested_level;

    always_ff @(posedge clk) begin
        if (step_busy) begin
            arriving_level <= (step_cycle == 5'd3) ? {window_rd_data[31:0], window_rd_data[63:32]}
                                                   : {arriving_level[7:0], arriving_level[63:8]};
            entering_lag <= (step_cycle == 5'd4) ? {window_rd_data[39:0], window_rd_data[63:40]}
                                                 : {entering_lag[7:0], entering_lag[63:8]};
            leaving_lag <= (step_cycle == 5'd5) ? {window_rd_data[47:0], window_rd_data[63:48]}
                                                : {leaving_lag[7:0], leaving_lag[63:8]};
            leaving_lead <= (step_cycle == 5'd6) ? {window_rd_data[55:0], window_rd_data[63:56]}
                                                 : {leaving_lead[7:0], leaving_lead[63:8]};
            tested_level <= (step_cycle == 5'd7) ? window_rd_data
                                                 : {tested_level[7:0], tested_level[63:8]};
        end
    end

    // running sums, eight entries each, rotated by one filter per update cycle
    logic        add_lag;
    logic        remove_lag;
    logic        remove_lead;
    logic [11:0] lag_sum [8];
    logic [11:0] lead_sum [8];
    logic [11:0] lag_next;
    logic [11:0] lead_next;

    always_ff @(posedge clk) begin
        if (step_busy && step_cycle == 5'd0) begin
            add_lag <= current_cell >= 10'd19;
            remove_lag <= current_cell >= 10'd35;
            remove_lead <= arrival && current_cell >= 10'd16;
        end
    end

    assign lag_next = lag_sum[0]
                      + (add_lag ? 12'(entering_lag[7:0]) : 12'd0)
                      - (remove_lag ? 12'(leaving_lag[7:0]) : 12'd0);
    assign lead_next = lead_sum[0]
                       + (arrival ? 12'(arriving_level[7:0]) : 12'd0)
                       - (remove_lead ? 12'(leaving_lead[7:0]) : 12'd0);

    always_ff @(posedge clk) begin
        if (burst_start) begin
            for (int f = 0; f < 8; f++) begin
                lag_sum[f] <= 12'd0;
                lead_sum[f] <= 12'd0;
            end
        end else if (filter_update) begin
            for (int f = 0; f < 7; f++) begin
                lag_sum[f] <= lag_sum[f+1];
                lead_sum[f] <= lead_sum[f+1];
            end
            lag_sum[7] <= lag_next;
            lead_sum[7] <= lead_next;
        end
    end

    // detection of one filter per cycle, with side flags taken in cycle 0
    // after a void pair has lowered the limit
    logic        evaluate;
    logic        in_range;
    logic        lag_complete;
    logic        lead_complete;
    logic [11:0] evaluated_lag;
    logic [11:0] evaluated_lead;
    logic [7:0]  evaluated_level;
    logic [7:0]  hits;

    always_ff @(posedge clk) begin
        if (step_busy && step_cycle == 5'd0) begin
            evaluate <= current_cell >= 10'd17;
            in_range <= under_test < limit;
            lag_complete <= under_test >= 10'd17;
            lead_complete <= 11'(under_test) + 11'd18 <= 11'(limit);
        end
        if (filter_update) begin
            evaluated_lag <= lag_next;
            evaluated_lead <= lead_next;
            evaluated_level <= tested_level[7:0];
        end
    end

    logic [11:0] first_sum;
    logic [11:0] second_sum;
    logic [13:0] reference;
    logic        hit;

    // one complete side counts twice, which matches 16 * L against the side alone
    assign first_sum = lag_complete ? evaluated_lag : evaluated_lead;
    assign second_sum = lead_complete ? evaluated_lead : evaluated_lag;
    assign reference = 14'(first_sum) + 14'(second_sum) + {1'b0, threshold, 5'd0};
    assign hit = in_range && (lag_complete || lead_complete) && {1'b0, evaluated_level, 5'd0} > reference;

    always_ff @(posedge clk) begin
        if (filter_evaluate) begin
            hits <= {hit, hits[7:1]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
            record_data <= 20'd0;
        end else if (abort) begin
            record_valid <= 1'b0;
        end else begin
            record_valid <= step_done && evaluate;
            if (step_done) begin
                record_data <= {dwell, burst, under_test[8:0], hits};
            end
        end
    end

endmodule
