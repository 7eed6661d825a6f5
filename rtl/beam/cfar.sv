module cfar (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         abort,

    input  logic         pair_valid,
    output logic         pair_ready,
    input  logic [127:0] pair_levels,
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
    input  logic [63:0]  window_rd_data,

    input  logic         record_space,
    output logic         record_valid,
    output logic [19:0]  record_data
);

    // input pair buffer
    logic [63:0] buffer_level [2];
    logic [7:0]  buffer_index;
    logic [1:0]  buffer_burst;
    logic        buffer_dwell;
    logic        buffer_void;
    logic        buffer_full;

    assign pair_ready = !buffer_full;

    always_ff @(posedge clk) begin
        if (pair_valid && pair_ready) begin
            buffer_level[0] <= pair_levels[63:0];
            buffer_level[1] <= pair_levels[127:64];
            buffer_index <= pair_index;
            buffer_burst <= pair_burst;
            buffer_dwell <= pair_dwell;
            buffer_void <= pair_void;
        end
    end

    // steps: one per arriving cell c, then 17 flush steps, each evaluating r = c - 17
    logic [2:0]  step_cycle;
    logic        step_busy;
    logic        half;
    logic        flushing;
    logic [9:0]  current_cell;
    logic        step_start;
    logic        step_done;
    logic        arrival;
    logic [9:0]  flush_cell;

    assign arrival = !flushing;
    assign step_start = !step_busy && record_space && (flushing || buffer_full);
    assign step_done = step_busy && step_cycle == 3'd7;
    assign current_cell = flushing ? flush_cell : {1'b0, buffer_index, half};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_full <= 1'b0;
            step_busy <= 1'b0;
            step_cycle <= 3'd0;
            half <= 1'b0;
            flushing <= 1'b0;
            flush_cell <= 10'd512;
            pair_release <= 1'b0;
        end else if (abort) begin
            buffer_full <= 1'b0;
            step_busy <= 1'b0;
            step_cycle <= 3'd0;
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
                step_cycle <= step_cycle + 3'd1;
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

    // window accesses: four reads, then the write of the arriving cell
    logic [5:0] lag_near;
    logic [5:0] lag_far;
    logic [5:0] lead_far;
    logic [9:0] under_test;

    assign lag_near = current_cell[5:0] - 6'd19;
    assign lag_far = current_cell[5:0] - 6'd35;
    assign lead_far = current_cell[5:0] - 6'd16;
    assign under_test = current_cell - 10'd17;

    always_comb begin
        window_valid = 1'b0;
        window_write = 1'b0;
        window_address = current_cell[5:0];
        if (step_busy) begin
            case (step_cycle)
                3'd0: begin
                    window_valid = 1'b1;
                    window_address = lag_near;
                end
                3'd1: begin
                    window_valid = 1'b1;
                    window_address = lag_far;
                end
                3'd2: begin
                    window_valid = arrival;
                    window_address = lead_far;
                end
                3'd3: begin
                    window_valid = 1'b1;
                    window_address = under_test[5:0];
                end
                3'd4: begin
                    window_valid = arrival;
                    window_write = 1'b1;
                    window_address = current_cell[5:0];
                end
                default: begin
                    window_valid = 1'b0;
                end
            endcase
        end
    end

    assign window_data = buffer_level[half];

    // running sums per filter
    logic [11:0] lag_sum [8];
    logic [11:0] lead_sum [8];
    logic        add_lag;
    logic        remove_lag;
    logic        remove_lead;

    assign add_lag = current_cell >= 10'd19;
    assign remove_lag = current_cell >= 10'd35;
    assign remove_lead = current_cell >= 10'd16;

    for (genvar f = 0; f < 8; f++) begin : g_sum
        logic [7:0] read_level;
        logic [7:0] new_level;

        assign read_level = window_rd_data[8*f +: 8];
        assign new_level = buffer_level[half][8*f +: 8];

        always_ff @(posedge clk) begin
            if (burst_start) begin
                lag_sum[f] <= 12'd0;
                lead_sum[f] <= 12'd0;
            end else if (step_busy) begin
                case (step_cycle)
                    3'd3: if (add_lag) lag_sum[f] <= lag_sum[f] + 12'(read_level);
                    3'd4: if (remove_lag) lag_sum[f] <= lag_sum[f] - 12'(read_level);
                    3'd5: if (arrival) lead_sum[f] <= lead_sum[f] + 12'(new_level) - (remove_lead ? 12'(read_level) : 12'd0);
                    default: ;
                endcase
            end
        end
    end

    // detection of the cell under test, whose level comes from the capture register;
    // the side flags are taken in cycle 0, after a void pair has lowered the limit
    logic [9:0] tested_cell;
    logic       evaluate;
    logic       in_range;
    logic       lag_complete;
    logic       lead_complete;
    logic [7:0] hits;

    assign tested_cell = under_test;

    always_ff @(posedge clk) begin
        if (step_busy && step_cycle == 3'd0) begin
            evaluate <= current_cell >= 10'd17;
            in_range <= tested_cell < limit;
            lag_complete <= tested_cell >= 10'd17;
            lead_complete <= 11'(tested_cell) + 11'd18 <= 11'(limit);
        end
    end

    for (genvar f = 0; f < 8; f++) begin : g_detect
        logic [11:0] first_sum;
        logic [11:0] second_sum;
        logic [13:0] reference;
        logic [13:0] scaled_level;

        // one complete side counts twice, which matches 16 * L against the side alone
        assign first_sum = lag_complete ? lag_sum[f] : lead_sum[f];
        assign second_sum = lead_complete ? lead_sum[f] : lag_sum[f];
        assign reference = 14'(first_sum) + 14'(second_sum) + {1'b0, threshold, 5'd0};
        assign scaled_level = {1'b0, window_rd_data[8*f +: 8], 5'd0};
        assign hits[f] = in_range && (lag_complete || lead_complete) && scaled_level > reference;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
            record_data <= 20'd0;
        end else if (abort) begin
            record_valid <= 1'b0;
        end else begin
            record_valid <= step_busy && step_cycle == 3'd6 && evaluate;
            if (step_busy && step_cycle == 3'd6) begin
                record_data <= {dwell, burst, tested_cell[8:0], hits};
            end
        end
    end

endmodule
