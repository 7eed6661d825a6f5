module coincidence_engine (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [3:0][9:0]  prf_cells,
    input  logic [12:0]      unfold_cells,

    input  logic [1:0][15:0] written,
    input  logic             open_valid,
    input  logic             open_half,
    input  logic [15:0]      open_dwell,
    input  logic             last_burst_valid,
    input  logic             last_burst_half,
    input  logic             receivers_empty,
    input  logic             bist_start,

    output logic             read_valid,
    output logic [3:0][8:0]  read_addr,
    input  logic [3:0][63:0] read_data,

    output logic             candidate_valid,
    output logic [49:0]      candidate,
    input  logic             candidate_take,
    input  logic             resolver_busy,
    output logic             resolver_flush,
    input  logic             plot_sent,
    output logic [15:0]      pass_dwell,

    output logic             closing_valid,
    output logic [63:0]      closing,
    input  logic             closing_taken,

    output logic             cap_event,
    output logic             incomplete_event,
    output logic             overrun_event,
    output logic [3:0]       dropped_candidates
);

    localparam int CELL_DEPTH = 6;
    localparam logic [12:0] TIMEOUT_LAST = 13'd8191;

    function automatic logic [63:0] closing_word(
        input logic [15:0] dwell,
        input logic [9:0]  plots,
        input logic        incomplete,
        input logic        cap,
        input logic        aborted,
        input logic [15:0] missing,
        input logic [11:0] last_cell,
        input logic [4:0]  dropped,
        input logic        early
    );
        closing_word = {1'b1, dwell, plots, incomplete, cap, aborted, missing, last_cell, dropped, early};
    endfunction

    function automatic logic [4:0] saturate_add(input logic [4:0] a, input logic [3:0] b);
        logic [5:0] sum;
        sum = {1'b0, a} + {2'b0, b};
        saturate_add = sum[5] ? 5'd31 : sum[4:0];
    endfunction

    logic        run_active;
    logic        run_half;
    logic [15:0] run_dwell;
    logic [15:0] run_written;
    logic        run_early;
    logic [9:0]  run_plots;
    logic        run_cap;
    logic [4:0]  run_dropped;
    logic [9:0]  run_taken;
    logic [11:0] run_last;

    logic [1:0]       pending;
    logic [1:0][15:0] pending_dwell;
    logic [1:0]       start_request;
    logic             timer_armed;
    logic             timer_half;
    logic [12:0]      timer_count;

    logic [1:0] full_ready;
    logic [1:0] early_cause;
    logic [1:0] start_ready;
    logic       timer_fire;
    logic       complete;
    logic       abort_open;
    logic       stop;
    logic       start;
    logic       start_half;
    logic       clear_pass;
    logic [3:0] aborted_count;

    logic        step;
    logic        steps_done;
    logic        at_flush;
    logic        allowed;
    logic [12:0] step_index;
    logic [3:0][8:0] prf_last;
    logic [3:0][8:0] residue;

    logic [2:0]      pipe_valid;
    logic [2:0]      pipe_zero;
    logic [2:0][3:0] pipe_lane;

    logic [127:0]          cell_in;
    logic [127:0]          cell_head;
    logic [CELL_DEPTH-1:0] cell_filled;
    logic [2:0]            cell_count;
    logic                  cell_pop;

    logic [127:0] history0;
    logic [127:0] history1;
    logic [12:0]  pop_index;

    logic [3:0][3:0][7:0] near;
    logic [3:0]           passes;
    logic                 eval_valid;
    logic [3:0][31:0]     eval_mask;
    logic [3:0]           eval_pass;
    logic [11:0]          eval_cell;
    logic                 eval_end;

    logic [3:0]        run_open;
    logic [3:0]        waiting;
    logic [3:0][11:0]  first_cell;
    logic [3:0][11:0]  last_cell;
    logic [3:0][31:0]  beam_mask;
    logic [3:0]        closes;
    logic              accept;
    logic              tracked_end;

    logic        drain;
    logic [1:0]  drain_beam;
    logic        cap_reached;
    logic        candidate_push;
    logic [11:0] range_middle;
    logic [11:0] span;
    logic [49:0] candidate_in;
    logic [3:0]  candidate_filled;

    logic        close_push_first;
    logic        close_push_second;
    logic [63:0] close_first;
    logic [63:0] close_second;
    logic [1:0]       queue_filled;
    logic [1:0][63:0] queue;
    logic [1:0]       queue_filled_next;
    logic [1:0][63:0] queue_next;
    logic             queue_overrun;

    // pass start and end
    always_comb begin
        timer_fire = timer_armed && timer_count == TIMEOUT_LAST;
        for (int h = 0; h < 2; h++) begin
            full_ready[h] = pending[h] && written[h] == 16'hffff && receivers_empty;
            early_cause[h] = start_request[h]
                          || (timer_fire && timer_half == h[0])
                          || (open_valid && open_half != h[0]);
            start_ready[h] = pending[h] && (early_cause[h] || full_ready[h]);
        end
        complete = run_active && tracked_end && !(|waiting) && !candidate_filled[0] && !resolver_busy;
        abort_open = run_active && open_valid && open_half == run_half;
        stop = run_active && (complete || abort_open || bist_start);
        start = (!run_active || stop) && !bist_start && (|start_ready);
        start_half = start_ready[0] ? 1'b0 : 1'b1;
        clear_pass = stop || start;
        aborted_count = 4'($countones(waiting)) + 4'($countones(candidate_filled)) + 4'(resolver_busy);
    end

    assign resolver_flush = stop && !complete;

    // pending dwells and the time-out after the last burst
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
            pending_dwell <= '0;
            start_request <= '0;
            timer_armed <= 1'b0;
            timer_half <= 1'b0;
            timer_count <= '0;
        end else if (bist_start) begin
            pending <= '0;
            start_request <= '0;
            timer_armed <= 1'b0;
        end else begin
            timer_count <= timer_count + 13'd1;
            for (int h = 0; h < 2; h++) begin
                if (pending[h] && early_cause[h]) begin
                    start_request[h] <= 1'b1;
                end
            end
            if (timer_fire) begin
                timer_armed <= 1'b0;
            end
            if (last_burst_valid && pending[last_burst_half] && !timer_armed) begin
                timer_armed <= 1'b1;
                timer_half <= last_burst_half;
                timer_count <= '0;
            end
            if (start) begin
                pending[start_half] <= 1'b0;
                start_request[start_half] <= 1'b0;
                if (timer_half == start_half) begin
                    timer_armed <= 1'b0;
                end
            end
            if (open_valid) begin
                pending[open_half] <= 1'b1;
                pending_dwell[open_half] <= open_dwell;
                start_request[open_half] <= 1'b0;
                if (timer_half == open_half) begin
                    timer_armed <= 1'b0;
                end
            end
        end
    end

    // pass context
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_active <= 1'b0;
            run_half <= 1'b0;
            run_dwell <= '0;
            run_written <= '0;
            run_early <= 1'b0;
            run_plots <= '0;
            run_cap <= 1'b0;
            run_dropped <= '0;
            run_taken <= '0;
            run_last <= '0;
        end else begin
            if (start) begin
                run_active <= 1'b1;
                run_half <= start_half;
                run_dwell <= pending_dwell[start_half];
                run_written <= written[start_half];
                run_early <= !full_ready[start_half];
                run_plots <= '0;
                run_cap <= 1'b0;
                run_dropped <= '0;
                run_taken <= '0;
                run_last <= '0;
            end else if (stop) begin
                run_active <= 1'b0;
            end else begin
                if (plot_sent) begin
                    run_plots <= run_plots + 10'd1;
                end
                if (drain && cap_reached) begin
                    run_cap <= 1'b1;
                    run_dropped <= saturate_add(run_dropped, 4'd1);
                end
                if (candidate_push) begin
                    run_taken <= run_taken + 10'd1;
                end
                if (accept) begin
                    run_last <= eval_cell;
                end
            end
        end
    end

    assign pass_dwell = run_dwell;

    // stepper over the unfolded range
    assign step = run_active && !steps_done && allowed;
    assign read_valid = step && !at_flush;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            steps_done <= 1'b1;
            at_flush <= 1'b0;
            step_index <= '0;
            allowed <= 1'b0;
            prf_last <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                prf_last[k] <= 9'(prf_cells[k] - 10'd1);
            end
            allowed <= 4'(cell_count) + 4'(pipe_valid[0]) + 4'(pipe_valid[1]) + 4'(pipe_valid[2]) + 4'(step)
                       <= 4'(CELL_DEPTH - 1);
            if (clear_pass) begin
                steps_done <= !start;
                at_flush <= 1'b0;
                step_index <= '0;
            end else if (step) begin
                if (at_flush) begin
                    steps_done <= 1'b1;
                end else begin
                    step_index <= step_index + 13'd1;
                    at_flush <= step_index + 13'd1 == unfold_cells;
                end
            end
        end
    end

    // one residue counter beside each bank
    for (genvar k = 0; k < 4; k++) begin : gen_bank
        residue_counter u_residue (
            .clk     (clk),
            .rst_n   (rst_n),
            .clear   (clear_pass),
            .advance (read_valid),
            .last    (prf_last[k]),
            .residue (residue[k])
        );

        assign read_addr[k] = {run_half, residue[k][8:1]};
    end

    // read latency of the banks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid <= '0;
        end else if (clear_pass) begin
            pipe_valid <= '0;
        end else begin
            pipe_valid <= {pipe_valid[1:0], step};
        end
    end

    always_ff @(posedge clk) begin
        pipe_zero <= {pipe_zero[1:0], at_flush};
        for (int k = 0; k < 4; k++) begin
            pipe_lane[0][k] <= residue[k][0];
        end
        pipe_lane[1] <= pipe_lane[0];
        pipe_lane[2] <= pipe_lane[1];
    end

    // byte select at the capture registers, unwritten bytes read as no hit
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            for (int b = 0; b < 4; b++) begin
                if (pipe_lane[2][k]) begin
                    cell_in[32 * k + 8 * b +: 8] = read_data[k][32 + 8 * b +: 8];
                end else begin
                    cell_in[32 * k + 8 * b +: 8] = read_data[k][8 * b +: 8];
                end
                if (!run_written[4 * k + b] || pipe_zero[2]) begin
                    cell_in[32 * k + 8 * b +: 8] = 8'd0;
                end
            end
        end
    end

    shift_fifo #(
        .WIDTH (128),
        .DEPTH (CELL_DEPTH)
    ) u_cell_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (clear_pass),
        .push      (pipe_valid[2]),
        .push_data (cell_in),
        .pop       (cell_pop),
        .head      (cell_head),
        .filled    (cell_filled)
    );

    assign cell_count = 3'($countones(cell_filled));

    // near, centre and passes of the cell before the head
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            logic [3:0] seen;
            logic       centre;
            centre = 1'b0;
            for (int k = 0; k < 4; k++) begin
                near[k][b] = cell_head[32 * k + 8 * b +: 8] | history0[32 * k + 8 * b +: 8] | history1[32 * k + 8 * b +: 8];
                seen[k] = |near[k][b];
                centre = centre | (|history0[32 * k + 8 * b +: 8]);
            end
            passes[b] = centre && ((seen[0] && seen[1] && seen[2])
                                || (seen[0] && seen[1] && seen[3])
                                || (seen[0] && seen[2] && seen[3])
                                || (seen[1] && seen[2] && seen[3]));
        end
    end

    assign cell_pop = cell_filled[0] && (!eval_valid || accept);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eval_valid <= 1'b0;
            pop_index <= '0;
            history0 <= '0;
            history1 <= '0;
        end else if (clear_pass) begin
            eval_valid <= 1'b0;
            pop_index <= '0;
            history0 <= '0;
            history1 <= '0;
        end else if (cell_pop) begin
            eval_valid <= pop_index != 13'd0;
            pop_index <= pop_index + 13'd1;
            history0 <= cell_head;
            history1 <= history0;
        end else if (accept) begin
            eval_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (cell_pop) begin
            eval_pass <= passes;
            eval_cell <= 12'(pop_index - 13'd1);
            eval_end <= pop_index == unfold_cells;
            for (int b = 0; b < 4; b++) begin
                for (int k = 0; k < 4; k++) begin
                    eval_mask[b][8 * k +: 8] <= near[k][b];
                end
            end
        end
    end

    // candidate runs; a cell that closes a run waits until every earlier candidate has left
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            closes[b] = (run_open[b] && !eval_pass[b]) || (eval_pass[b] && eval_end);
        end
        accept = eval_valid && !((|waiting) && ((|closes) || (|(eval_pass & waiting))));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_open <= '0;
            waiting <= '0;
            tracked_end <= 1'b0;
        end else if (clear_pass) begin
            run_open <= '0;
            waiting <= '0;
            tracked_end <= 1'b0;
        end else begin
            if (drain) begin
                waiting[drain_beam] <= 1'b0;
            end
            if (accept) begin
                tracked_end <= eval_end;
                for (int b = 0; b < 4; b++) begin
                    if (eval_pass[b]) begin
                        run_open[b] <= !eval_end;
                        waiting[b] <= eval_end;
                    end else if (run_open[b]) begin
                        run_open[b] <= 1'b0;
                        waiting[b] <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            for (int b = 0; b < 4; b++) begin
                if (eval_pass[b]) begin
                    last_cell[b] <= eval_cell;
                    if (run_open[b]) begin
                        beam_mask[b] <= beam_mask[b] | eval_mask[b];
                    end else begin
                        first_cell[b] <= eval_cell;
                        beam_mask[b] <= eval_mask[b];
                    end
                end
            end
        end
    end

    // candidates leave in beam order, the ones over the cap are dropped
    always_comb begin
        drain_beam = 2'd0;
        for (int b = 3; b >= 0; b--) begin
            if (waiting[b]) begin
                drain_beam = 2'(b);
            end
        end
        cap_reached = run_taken == 10'd512;
        drain = (|waiting) && (!candidate_filled[3] || cap_reached) && !clear_pass;
        candidate_push = drain && !cap_reached;
        range_middle = 12'(({1'b0, first_cell[drain_beam]} + {1'b0, last_cell[drain_beam]}) >> 1);
        span = last_cell[drain_beam] - first_cell[drain_beam];
        candidate_in = {drain_beam, range_middle, (span > 12'd15) ? 4'd15 : span[3:0], beam_mask[drain_beam]};
    end

    shift_fifo #(
        .WIDTH (50),
        .DEPTH (4)
    ) u_candidate_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (clear_pass),
        .push      (candidate_push),
        .push_data (candidate_in),
        .pop       (candidate_take),
        .head      (candidate),
        .filled    (candidate_filled)
    );

    assign candidate_valid = candidate_filled[0];

    // closing reports, the pass first and then a dwell that never got one
    always_comb begin
        close_push_first = 1'b0;
        close_push_second = 1'b0;
        close_first = closing_word(run_dwell, run_plots, !complete, run_cap, bist_start && !complete, ~run_written,
                                   run_last, saturate_add(run_dropped, complete ? 4'd0 : aborted_count), run_early);
        close_second = '0;
        if (stop) begin
            close_push_first = 1'b1;
        end
        if (bist_start) begin
            for (int h = 0; h < 2; h++) begin
                if (pending[h]) begin
                    close_second = closing_word(pending_dwell[h], 10'd0, 1'b1, 1'b0, 1'b1, ~written[h],
                                                12'd0, 5'd0, 1'b0);
                end
            end
            if (|pending) begin
                if (run_active) begin
                    close_push_second = 1'b1;
                end else begin
                    close_push_first = 1'b1;
                    close_first = close_second;
                end
            end
        end
    end

    always_comb begin
        queue_next = queue;
        queue_filled_next = queue_filled;
        queue_overrun = 1'b0;
        if (closing_taken) begin
            queue_next[0] = queue[1];
            queue_filled_next = {1'b0, queue_filled[1]};
        end
        if (close_push_first) begin
            if (!queue_filled_next[0]) begin
                queue_next[0] = close_first;
                queue_filled_next[0] = 1'b1;
            end else if (!queue_filled_next[1]) begin
                queue_next[1] = close_first;
                queue_filled_next[1] = 1'b1;
            end else begin
                queue_overrun = 1'b1;
            end
        end
        if (close_push_second) begin
            if (!queue_filled_next[0]) begin
                queue_next[0] = close_second;
                queue_filled_next[0] = 1'b1;
            end else if (!queue_filled_next[1]) begin
                queue_next[1] = close_second;
                queue_filled_next[1] = 1'b1;
            end else begin
                queue_overrun = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_filled <= '0;
        end else begin
            queue_filled <= queue_filled_next;
        end
    end

    always_ff @(posedge clk) begin
        queue <= queue_next;
    end

    assign closing_valid = queue_filled[0];
    assign closing = queue[0];

    // error events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_event <= 1'b0;
            incomplete_event <= 1'b0;
            overrun_event <= 1'b0;
            dropped_candidates <= '0;
        end else begin
            cap_event <= drain && cap_reached;
            incomplete_event <= (stop && !complete) || (bist_start && (|pending));
            overrun_event <= queue_overrun;
            if (stop && !complete) begin
                dropped_candidates <= aborted_count;
            end else begin
                dropped_candidates <= 4'(drain && cap_reached);
            end
        end
    end

endmodule
