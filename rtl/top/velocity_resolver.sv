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
    logic [15:0] product [4][4];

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

    for (genvar k = 0; k < 4; k++) begin : gen_step
        assign step_size[k] = velocity_step[k];
    end

    // four bins per cycle
    // lane i holds (base + i) * S_k modulo 2^16, so no multiplier is needed
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int k = 0; k < 4; k++) begin
                predicted[i][k] = product[k][i][15:13];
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
                product[k][0] <= '0;
                product[k][1] <= step_size[k];
                product[k][2] <= {step_size[k][14:0], 1'b0};
                product[k][3] <= step_size[k] + {step_size[k][14:0], 1'b0};
            end
            base <= '0;
            remaining <= {1'b0, velocity_bins};
        end else if (searching && !found) begin
            for (int k = 0; k < 4; k++) begin
                for (int i = 0; i < 4; i++) begin
                    product[k][i] <= product[k][i] + {step_size[k][13:0], 2'b00};
                end
            end
            base <= base + 8'd4;
            remaining <= remaining - 10'd4;
        end
    end

    // plot report
    always_ff @(posedge clk) begin
        if (searching && (found || exhausted)) begin
            plot[63] <= 1'b0;
            plot[62:61] <= beam;
            plot[60:45] <= dwell;
            plot[44:33] <= range_cell;
            plot[23:20] <= burst_mask;
            plot[3:0] <= extent;
            if (found) begin
                plot[32:25] <= base + 8'(found_lane);
                plot[24] <= 1'b1;
                plot[19:16] <= vote[4 * found_lane +: 4];
                plot[15:4] <= found_filters;
            end else begin
                plot[32:25] <= 8'd0;
                plot[24] <= 1'b0;
                plot[19:16] <= 4'd0;
                plot[15:4] <= lowest_filters;
            end
        end
    end

endmodule
