module velocity_resolver (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [8:0]       velocity_bins,
    input  logic [3:0][15:0] velocity_step,
    input  logic [15:0]      dwell,

    input  logic             candidate_valid,
    input  logic [49:0]      candidate,
    output logic             candidate_take,
    input  logic             flush,
    output logic             busy,

    output logic             plot_valid,
    output logic [63:0]      plot,
    input  logic             plot_taken
);

    logic        searching;
    logic [1:0]  beam;
    logic [11:0] range_cell;
    logic [3:0]  extent;
    logic [7:0]  base;
    logic [9:0]  remaining;
    logic [15:0] step_size [4];
    logic [7:0]  filter_mask [4];
    logic [15:0] product [4];
    logic [15:0] next_product [4];
    logic [2:0]  lane_high [4][3];
    logic [2:0]  first_high [4][3];
    logic [2:0]  next_high [4][3];

    logic [2:0]  predicted [4][4];
    logic [15:0] vote;
    logic [3:0]  hit;
    logic        found;
    logic [1:0]  found_lane;
    logic        exhausted;

    logic [3:0]  burst_mask;
    logic [2:0]  lowest_filter [4];
    logic [11:0] found_filters;
    logic [11:0] lowest_filters;
    logic        resolved;
    logic [7:0]  velocity;
    logic [3:0]  vote_mask;
    logic [11:0] filters;

    for (genvar k = 0; k < 4; k++) begin : gen_step
        assign step_size[k] = velocity_step[k];
    end

    // four bins per cycle
    // product holds base * S_k modulo 2^16, so no multiplier is needed; of the other three
    // lanes only the predicted filter is kept, computed a cycle ahead. The search state steps on
    // in the cycle of a find as well, so that the vote does not gate its own registers
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            next_product[k] = product[k] + {step_size[k][13:0], 2'b00};
            for (int i = 1; i < 4; i++) begin
                first_high[k][i - 1] = 3'((16'(i) * step_size[k]) >> 13);
                next_high[k][i - 1] = 3'((product[k] + 16'(i + 4) * step_size[k]) >> 13);
            end
        end
        for (int k = 0; k < 4; k++) begin
            predicted[0][k] = product[k][15:13];
            for (int i = 1; i < 4; i++) begin
                predicted[i][k] = lane_high[k][i - 1];
            end
        end
        for (int i = 0; i < 4; i++) begin
            for (int k = 0; k < 4; k++) begin
                vote[4 * i + k] = filter_mask[k][predicted[i][k]];
            end
            hit[i] = remaining > 10'(i)
                  && ((vote[4 * i] && vote[4 * i + 1] && vote[4 * i + 2])
                   || (vote[4 * i] && vote[4 * i + 1] && vote[4 * i + 3])
                   || (vote[4 * i] && vote[4 * i + 2] && vote[4 * i + 3])
                   || (vote[4 * i + 1] && vote[4 * i + 2] && vote[4 * i + 3]));
        end
        found = |hit;
        found_lane = 2'd0;
        for (int i = 3; i >= 0; i--) begin
            if (hit[i]) begin
                found_lane = 2'(i);
            end
        end
        exhausted = remaining <= 10'd4;
        found_filters = {predicted[found_lane][3], predicted[found_lane][2], predicted[found_lane][1], predicted[found_lane][0]};
    end

    // lowest filter per burst
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            burst_mask[k] = |filter_mask[k];
            lowest_filter[k] = 3'd0;
            for (int f = 7; f >= 0; f--) begin
                if (filter_mask[k][f]) begin
                    lowest_filter[k] = 3'(f);
                end
            end
        end
        lowest_filters = {lowest_filter[3], lowest_filter[2], lowest_filter[1], lowest_filter[0]};
    end

    assign candidate_take = candidate_valid && !busy && !flush;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            searching <= 1'b0;
            plot_valid <= 1'b0;
        end else if (flush) begin
            busy <= 1'b0;
            searching <= 1'b0;
            plot_valid <= 1'b0;
        end else if (candidate_take) begin
            busy <= 1'b1;
            searching <= 1'b1;
        end else if (searching) begin
            if (found || exhausted) begin
                searching <= 1'b0;
                plot_valid <= 1'b1;
            end
        end else if (plot_valid && plot_taken) begin
            plot_valid <= 1'b0;
            busy <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (candidate_take) begin
            beam <= candidate[49:48];
            range_cell <= candidate[47:36];
            extent <= candidate[35:32];
            for (int k = 0; k < 4; k++) begin
                filter_mask[k] <= candidate[8 * k +: 8];
                product[k] <= '0;
                for (int i = 0; i < 3; i++) begin
                    lane_high[k][i] <= first_high[k][i];
                end
            end
            base <= '0;
            remaining <= {1'b0, velocity_bins};
        end else if (searching) begin
            for (int k = 0; k < 4; k++) begin
                product[k] <= next_product[k];
                for (int i = 0; i < 3; i++) begin
                    lane_high[k][i] <= next_high[k][i];
                end
            end
            base <= base + 8'd4;
            remaining <= remaining - 10'd4;
        end
    end

    // plot report
    // the candidate fields hold until the plot is taken, so only the search result is registered
    always_ff @(posedge clk) begin
        if (searching && (found || exhausted)) begin
            resolved <= found;
            if (found) begin
                velocity <= base + 8'(found_lane);
                vote_mask <= vote[4 * found_lane +: 4];
                filters <= found_filters;
            end else begin
                velocity <= 8'd0;
                vote_mask <= 4'd0;
                filters <= lowest_filters;
            end
        end
    end

    assign plot = {1'b0, beam, dwell, range_cell, velocity, resolved, burst_mask, vote_mask, filters, extent};

endmodule
