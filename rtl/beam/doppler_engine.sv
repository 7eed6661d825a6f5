module doppler_engine #(
    parameter int DOPPLER_TAPS = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         abort,

    input  logic         burst_ready,
    input  logic [1:0]   ready_burst,
    input  logic         ready_dwell,
    input  logic [8:0]   ready_pairs,
    input  logic [8:0]   valid_pairs,

    input  logic         store_write_valid,
    input  logic         store_write_store,
    output logic         store_read_valid,
    output logic         store_read_store,
    output logic [9:0]   store_read_address,
    input  logic [63:0]  store_a_data,
    input  logic [63:0]  store_b_data,

    output logic         engine_active,
    output logic         engine_pending,
    output logic [7:0]   engine_pair,

    input  logic         ring_weight_valid,
    input  logic         ring_weight_write,
    input  logic [7:0]   ring_weight_address,
    input  logic [31:0]  ring_weight_data,
    output logic         weight_valid,
    output logic         weight_write,
    output logic [7:0]   weight_address,
    output logic [31:0]  weight_data,
    input  logic [31:0]  weight_rd_data,

    output logic         level_valid,
    output logic [5:0]   level_cell,
    output logic [2:0]   level_filter,
    output logic [7:0]   level_value,

    output logic         pair_valid,
    input  logic         pair_ready,
    output logic [7:0]   pair_index,
    output logic [1:0]   pair_burst,
    output logic         pair_dwell,
    output logic         pair_void,
    input  logic         pair_release
);

    localparam bit SINGLE = (DOPPLER_TAPS == 1);

    typedef struct packed {
        logic       valid;
        logic [2:0] filter;
        logic [2:0] pulse;
        logic       parity;
        logic       odd;
    } token_t;

    // burst hand-over
    logic       pending;
    logic [1:0] pending_burst;
    logic       pending_dwell;
    logic       active;
    logic [1:0] burst;
    logic       dwell;
    logic [8:0] current_ready_pairs;
    logic [8:0] current_valid_pairs;
    logic       start_burst;

    assign start_burst = !active && pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            pending_burst <= 2'd0;
            pending_dwell <= 1'b0;
        end else if (abort) begin
            pending <= 1'b0;
        end else if (burst_ready) begin
            pending <= 1'b1;
            pending_burst <= ready_burst;
            pending_dwell <= ready_dwell;
        end else if (start_burst) begin
            pending <= 1'b0;
        end
    end

    // follow the pulse 7 progress while no newer burst has begun
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_ready_pairs <= 9'd0;
            current_valid_pairs <= 9'd256;
        end else if (start_burst || (active && !pending && !burst_ready)) begin
            current_ready_pairs <= ready_pairs;
            current_valid_pairs <= valid_pairs;
        end else if (pending || burst_ready) begin
            current_ready_pairs <= 9'd256;
        end
    end

    // issue of store and weight reads
    logic [7:0] pair;
    logic [2:0] filter;
    logic [2:0] pulse;
    logic       pair_open;
    logic [1:0] in_flight;
    logic       open_pair;
    logic       issue;
    logic       store_free;
    logic       pair_end;
    logic       burst_end;

    // read tokens
    token_t token_issue;
    token_t token_request;
    token_t token_macro;
    token_t token_data;
    token_t token_operand;
    token_t token_partial;
    token_t token_product;
    token_t token_sum;
    logic   held_valid;
    logic   pipeline_busy;

    assign store_free = !(store_write_valid && store_write_store == pulse[2]);
    assign open_pair = active && !pair_open && {1'b0, pair} < current_ready_pairs
                       && (in_flight < 2'd2 || pair_release);
    assign issue = active && pair_open && store_free && !ring_weight_valid && !(SINGLE && token_request.valid);
    assign pair_end = issue && filter == 3'd7 && pulse == 3'd7;
    assign burst_end = pair_end && pair == 8'd255;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            burst <= 2'd0;
            dwell <= 1'b0;
            pair <= 8'd0;
            filter <= 3'd0;
            pulse <= 3'd0;
            pair_open <= 1'b0;
        end else if (abort) begin
            active <= 1'b0;
            pair_open <= 1'b0;
        end else begin
            if (start_burst) begin
                active <= 1'b1;
                burst <= pending_burst;
                dwell <= pending_dwell;
                pair <= 8'd0;
                filter <= 3'd0;
                pulse <= 3'd0;
            end
            if (open_pair) begin
                pair_open <= 1'b1;
            end
            if (issue) begin
                pulse <= pulse + 3'd1;
                if (pulse == 3'd7) begin
                    filter <= filter + 3'd1;
                end
            end
            if (pair_end) begin
                pair_open <= 1'b0;
                pair <= pair + 8'd1;
            end
            if (burst_end) begin
                active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= 2'd0;
        end else if (abort) begin
            in_flight <= 2'd0;
        end else if (open_pair && !pair_release) begin
            in_flight <= in_flight + 2'd1;
        end else if (pair_release && !open_pair) begin
            in_flight <= in_flight - 2'd1;
        end
    end

    assign engine_active = active;
    assign engine_pending = pending;
    assign engine_pair = pair;

    // pair descriptors, one per pair parity
    logic [7:0] descriptor_index [2];
    logic [1:0] descriptor_burst [2];
    logic       descriptor_dwell [2];
    logic       descriptor_void [2];

    always_ff @(posedge clk) begin
        if (open_pair) begin
            descriptor_index[pair[0]] <= pair;
            descriptor_burst[pair[0]] <= burst;
            descriptor_dwell[pair[0]] <= dwell;
            descriptor_void[pair[0]] <= {1'b0, pair} >= current_valid_pairs;
        end
    end

    assign store_read_valid = issue;
    assign store_read_store = pulse[2];
    assign store_read_address = {pulse[1:0], pair};

    // the ring wins the weight port and the engine waits
    assign weight_valid = ring_weight_valid || issue;
    assign weight_write = ring_weight_valid && ring_weight_write;
    assign weight_address = ring_weight_valid ? ring_weight_address : {burst, filter, pulse};
    assign weight_data = ring_weight_data;

    // tokens follow the reads: request flops, macro, capture register
    always_comb begin
        token_issue.valid = issue;
        token_issue.filter = filter;
        token_issue.pulse = pulse;
        token_issue.parity = pair[0];
        token_issue.odd = 1'b0;
    end

    // The tokens and the multipliers load only while a read is on its way to the
    // accumulators. An idle token differs from a flushed one only in fields that no
    // stage reads without its valid bit.
    assign pipeline_busy = issue || token_request.valid || token_macro.valid || token_data.valid
                           || held_valid || token_operand.valid || token_partial.valid
                           || token_product.valid || token_sum.valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_request <= '0;
            token_macro <= '0;
            token_data <= '0;
        end else if (abort) begin
            token_request <= '0;
            token_macro <= '0;
            token_data <= '0;
        end else if (pipeline_busy) begin
            token_request <= token_issue;
            token_macro <= token_request;
            token_data <= token_macro;
        end
    end

    logic [63:0] store_word;

    assign store_word = token_data.pulse[2] ? store_b_data : store_a_data;

    // operand stage, weights pre-added and encoded once for both lanes
    logic [31:0]        lane_sample [DOPPLER_TAPS];
    logic [7:0]         weight_i_one;
    logic [7:0]         weight_i_two;
    logic [7:0]         weight_i_negate;
    logic [7:0]         weight_q_one;
    logic [7:0]         weight_q_two;
    logic [7:0]         weight_q_negate;
    logic signed [16:0] weight_sum;
    logic [7:0]         encoded_i_one;
    logic [7:0]         encoded_i_two;
    logic [7:0]         encoded_i_negate;
    logic [7:0]         encoded_q_one;
    logic [7:0]         encoded_q_two;
    logic [7:0]         encoded_q_negate;
    logic               weight_load;

    booth_encoder u_weight_i_encoder (
        .value  (weight_rd_data[31:16]),
        .one    (encoded_i_one),
        .two    (encoded_i_two),
        .negate (encoded_i_negate)
    );

    booth_encoder u_weight_q_encoder (
        .value  (weight_rd_data[15:0]),
        .one    (encoded_q_one),
        .two    (encoded_q_two),
        .negate (encoded_q_negate)
    );

    // at one tap the weight is held for the second cell
    assign weight_load = !SINGLE || token_data.valid;

    always_ff @(posedge clk) begin
        if (weight_load) begin
            weight_i_one <= encoded_i_one;
            weight_i_two <= encoded_i_two;
            weight_i_negate <= encoded_i_negate;
            weight_q_one <= encoded_q_one;
            weight_q_two <= encoded_q_two;
            weight_q_negate <= encoded_q_negate;
            weight_sum <= 17'(signed'(weight_rd_data[31:16])) + 17'(signed'(weight_rd_data[15:0]));
        end
    end

    generate
        if (SINGLE) begin : g_single
            // one lane takes cell 2m, then cell 2m+1 from the held upper half
            logic [31:0] held_sample;
            token_t      held_token;

            always_ff @(posedge clk) begin
                if (token_data.valid) begin
                    held_sample <= store_word[63:32];
                end
            end

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    held_token <= '0;
                    token_operand <= '0;
                end else if (abort) begin
                    held_token <= '0;
                    token_operand <= '0;
                end else if (pipeline_busy) begin
                    if (token_data.valid) begin
                        held_token <= token_data;
                        held_token.odd <= 1'b1;
                        token_operand <= token_data;
                    end else begin
                        held_token <= '0;
                        token_operand <= held_token;
                    end
                end
            end

            assign held_valid = held_token.valid;
            assign lane_sample[0] = token_data.valid ? store_word[31:0] : held_sample;
        end else begin : g_double
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    token_operand <= '0;
                end else if (abort) begin
                    token_operand <= '0;
                end else if (pipeline_busy) begin
                    token_operand <= token_data;
                end
            end

            assign held_valid = 1'b0;
            assign lane_sample[0] = store_word[31:0];
            assign lane_sample[1] = store_word[63:32];
        end
    endgenerate

    // complex products, three stages
    logic signed [25:0] product_i_low [DOPPLER_TAPS];
    logic signed [25:0] product_i_high [DOPPLER_TAPS];
    logic signed [25:0] product_q_low [DOPPLER_TAPS];
    logic signed [25:0] product_q_high [DOPPLER_TAPS];

    for (genvar lane = 0; lane < DOPPLER_TAPS; lane++) begin : g_lane
        complex_multiplier u_multiplier (
            .clk             (clk),
            .enable          (pipeline_busy),
            .sample          (lane_sample[lane]),
            .weight_i_one    (weight_i_one),
            .weight_i_two    (weight_i_two),
            .weight_i_negate (weight_i_negate),
            .weight_q_one    (weight_q_one),
            .weight_q_two    (weight_q_two),
            .weight_q_negate (weight_q_negate),
            .weight_sum      (weight_sum),
            .product_i_low   (product_i_low[lane]),
            .product_i_high  (product_i_high[lane]),
            .product_q_low   (product_q_low[lane]),
            .product_q_high  (product_q_high[lane])
        );
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_partial <= '0;
            token_product <= '0;
            token_sum <= '0;
        end else if (abort) begin
            token_partial <= '0;
            token_product <= '0;
            token_sum <= '0;
        end else if (pipeline_busy) begin
            token_partial <= token_operand;
            token_product <= token_partial;
            token_sum <= token_product;
        end
    end

    // accumulators: at two taps lane l keeps cell 2m+l, at one tap lane 0 keeps both cells
    localparam int LANE_CELLS = 2 / DOPPLER_TAPS;

    logic signed [20:0] scaled_i [DOPPLER_TAPS];
    logic signed [20:0] scaled_q [DOPPLER_TAPS];
    logic               product_cell;
    logic               sum_cell;

    assign product_cell = SINGLE && token_product.odd;
    assign sum_cell = SINGLE && token_sum.odd;

    for (genvar lane = 0; lane < DOPPLER_TAPS; lane++) begin : g_accumulator
        accumulator #(
            .CELLS (LANE_CELLS)
        ) u_accumulator_i (
            .clk           (clk),
            .enable        (token_product.valid),
            .first         (token_product.pulse == 3'd0),
            .select        (product_cell),
            .addend_low    (product_i_low[lane]),
            .addend_high   (product_i_high[lane]),
            .output_select (sum_cell),
            .scaled        (scaled_i[lane])
        );

        accumulator #(
            .CELLS (LANE_CELLS)
        ) u_accumulator_q (
            .clk           (clk),
            .enable        (token_product.valid),
            .first         (token_product.pulse == 3'd0),
            .select        (product_cell),
            .addend_low    (product_q_low[lane]),
            .addend_high   (product_q_high[lane]),
            .output_select (sum_cell),
            .scaled        (scaled_q[lane])
        );
    end

    // filter outputs y = acc >> 15, then the magnitude |yi| + |yq|
    logic signed [20:0] output_i [DOPPLER_TAPS];
    logic signed [20:0] output_q [DOPPLER_TAPS];
    logic [2:0]         output_filter [DOPPLER_TAPS];
    logic               output_parity [DOPPLER_TAPS];
    logic               output_cell [DOPPLER_TAPS];
    logic               output_final;
    logic               output_ready;
    logic [21:0]        magnitude [DOPPLER_TAPS];
    logic [2:0]         magnitude_filter [DOPPLER_TAPS];
    logic               magnitude_parity [DOPPLER_TAPS];
    logic               magnitude_cell [DOPPLER_TAPS];
    logic [DOPPLER_TAPS-1:0] magnitude_pending;
    logic               log_select;
    logic               log_take;

    assign output_final = token_sum.valid && token_sum.pulse == 3'd7;
    assign log_select = (DOPPLER_TAPS == 2) && !magnitude_pending[0];
    assign log_take = |magnitude_pending;

    for (genvar lane = 0; lane < DOPPLER_TAPS; lane++) begin : g_magnitude
        always_ff @(posedge clk) begin
            if (output_final) begin
                output_i[lane] <= scaled_i[lane];
                output_q[lane] <= scaled_q[lane];
                output_filter[lane] <= token_sum.filter;
                output_parity[lane] <= token_sum.parity;
                output_cell[lane] <= SINGLE ? token_sum.odd : 1'(lane);
            end
            if (output_ready) begin
                magnitude[lane] <= 22'(output_i[lane][20] ? -output_i[lane] : output_i[lane])
                                   + 22'(output_q[lane][20] ? -output_q[lane] : output_q[lane]);
                magnitude_filter[lane] <= output_filter[lane];
                magnitude_parity[lane] <= output_parity[lane];
                magnitude_cell[lane] <= output_cell[lane];
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                magnitude_pending[lane] <= 1'b0;
            end else if (abort) begin
                magnitude_pending[lane] <= 1'b0;
            end else if (output_ready) begin
                magnitude_pending[lane] <= 1'b1;
            end else if (log_take && log_select == 1'(lane)) begin
                magnitude_pending[lane] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_ready <= 1'b0;
        end else if (abort) begin
            output_ready <= 1'b0;
        end else begin
            output_ready <= output_final;
        end
    end

    // log magnitude, one cell per cycle
    logic [21:0] log_input;
    logic [2:0]  log_filter;
    logic        log_cell;
    logic        log_parity;
    logic        log_valid;
    logic [7:0]  level;

    always_ff @(posedge clk) begin
        if (log_take) begin
            log_input <= magnitude[log_select];
            log_filter <= magnitude_filter[log_select];
            log_cell <= magnitude_cell[log_select];
            log_parity <= magnitude_parity[log_select];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            log_valid <= 1'b0;
        end else if (abort) begin
            log_valid <= 1'b0;
        end else begin
            log_valid <= log_take;
        end
    end

    log_magnitude u_log (
        .magnitude (log_input),
        .level     (level)
    );

    // levels go straight into the cfar window, one byte per cycle
    logic pair_written;
    logic written_parity;

    assign level_valid = log_valid;
    assign level_cell = {descriptor_index[log_parity][4:0], log_cell};
    assign level_filter = log_filter;
    assign level_value = level;

    // the pair is complete once its last byte is written
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_written <= 1'b0;
            written_parity <= 1'b0;
        end else if (abort) begin
            pair_written <= 1'b0;
        end else if (log_valid && log_cell && log_filter == 3'd7) begin
            pair_written <= 1'b1;
            written_parity <= log_parity;
        end else if (pair_valid && pair_ready) begin
            pair_written <= 1'b0;
        end
    end

    assign pair_valid = pair_written;
    assign pair_index = descriptor_index[written_parity];
    assign pair_burst = descriptor_burst[written_parity];
    assign pair_dwell = descriptor_dwell[written_parity];
    assign pair_void = descriptor_void[written_parity];

endmodule
