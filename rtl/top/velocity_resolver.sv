module velocity_resolver (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [8:0]       velocity_bins,
    input  logic [3:0][15:0] velocity_step,
    input  logic [15:0]      dwell,
    input  logic             vote_all,

    input  logic             candidate_valid,
    input  logic [49:0]      candidate,
    output logic             candidate_take,
    input  logic             flush,
    output logic [1:0]       busy,

    output logic             plot_valid,
    output logic [63:0]      plot,
    input  logic             plot_taken
);

    logic        searching;
    logic        search_end;
    logic        finish;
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
    logic [1:0]  plot_beam;
    logic [11:0] plot_range;
    logic [3:0]  plot_extent;
    logic [3:0]  plot_bursts;

    for (genvar k = 0; k < 4; k++) begin : gen_step
        assign step_size[k] = velocity_step[k];
    end

    // four bins per cycle
    // product holds base * S_k modulo 2^16, so no multiplier is needed; of the other three
    // lanes only the predicted filter is kept, computed a cycle ahead. The search state holds once
    // the search has ended, so that a search waiting for the plot register keeps its result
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
            if (vote_all) begin
                hit[i] = remaining > 10'(i) && (&vote[4 * i +: 4]);
            end else begin
                hit[i] = remaining > 10'(i)
                      && ((vote[4 * i] && vote[4 * i + 1] && vote[4 * i + 2])
                       || (vote[4 * i] && vote[4 * i + 1] && vote[4 * i + 3])
                       || (vote[4 * i] && vote[4 * i + 2] && vote[4 * i + 3])
                       || (vote[4 * i + 1] && vote[4 * i + 2] && vote[4 * i + 3]));
            end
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

    // a search that ends hands its plot to the plot register and takes the next candidate in the
    // same cycle, so that a candidate searched through all bins takes 64 cycles; while the plot
    // register still holds the previous plot, a search that has ended waits with its state held
    assign search_end = searching && (found || exhausted);
    assign finish = search_end && !plot_valid;
    assign candidate_take = candidate_valid && !flush && (!searching || finish);
    assign busy = {plot_valid, searching};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            searching <= 1'b0;
            plot_valid <= 1'b0;
        end else if (flush) begin
            searching <= 1'b0;
            plot_valid <= 1'b0;
        end else begin
            if (candidate_take) begin
                searching <= 1'b1;
            end else if (finish) begin
                searching <= 1'b0;
            end
            if (finish) begin
                plot_valid <= 1'b1;
            end else if (plot_valid && plot_taken) begin
                plot_valid <= 1'b0;
            end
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
        end else if (searching && !search_end) begin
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
    // the plot register holds the candidate fields and the search result, so the search side is free
    // for the next candidate
    always_ff @(posedge clk) begin
        if (finish) begin
            plot_beam <= beam;
            plot_range <= range_cell;
            plot_extent <= extent;
            plot_bursts <= burst_mask;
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

    assign plot = {1'b0, plot_beam, dwell, plot_range, velocity, resolved, plot_bursts, vote_mask, filters, plot_extent};

endmodule
