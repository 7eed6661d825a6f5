module coincidence_engine (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [3:0][8:0]  prf_last,
    input  logic [12:0]      unfold_cells,
    input  logic [2:0]       pass_bursts,
    input  logic             vote_all,
    output logic             run_vote_all,

    input  logic [31:0]      written,
    input  logic             open_valid,
    input  logic             open_half,
    input  logic [15:0]      dwell_next,
    input  logic             last_burst_valid,
    input  logic             last_burst_half,
    input  logic             receivers_empty,
    input  logic             records_waiting,
    input  logic             bist_start,

    output logic             read_valid,
    output logic [3:0][8:0]  read_addr,
    input  logic [3:0][63:0] read_data,

    output logic             candidate_valid,
    output logic [49:0]      candidate,
    input  logic             candidate_take,
    input  logic [1:0]       resolver_busy,
    output logic             resolver_flush,
    input  logic             plot_sent,
    output logic [15:0]      pass_dwell,

    output logic             closing_valid,
    output logic [63:0]      closing,
    input  logic             closing_taken,
    input  logic             closing_full,

    output logic             cap_event,
    output logic             incomplete_event,
    output logic             overrun_event,
    output logic [3:0]       dropped_candidates
);

    localparam int CANDIDATE_DEPTH = 2;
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
    logic [15:0] run_written;
    logic        run_early;
    logic [9:0]  run_plots;
    logic        run_cap;
    logic [4:0]  run_dropped;
    logic [9:0]  run_taken;
    logic [11:0] run_last;
    logic        run_pass_two;
    logic        run_pass_four;

    logic [1:0]       pending;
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

    logic            step;
    logic            steps_done;
    logic            replay_hold;
    logic            issue_flush;
    logic [12:0]     issue_index;
    logic            accept_flush;
    logic [12:0]     accept_index;
    logic [8:0]      residue [4];
    logic [8:0]      accept_residue [4];

    logic [3:0]      pipe_valid;
    logic            pipe_busy;
    logic [2:0]      pipe_zero;
    logic [2:0]      pipe_odd [4];

    logic [127:0] arriving;
    logic [127:0] history0;
    logic [127:0] history1;
    logic [127:0] history2;
    logic         history_clear;

    logic [127:0]         near;
    logic [127:0]         cell_mask;
    logic [3:0]           passes_next;
    logic [3:0]           passes;
    logic                 evaluate;
    logic [11:0]          evaluated_cell;
    logic                 cell_accept;
    logic                 replay;

    logic [3:0]        run_open;
    logic [3:0]        waiting;
    logic [11:0]       first_cell [4];
    logic [11:0]       last_cell [4];
    logic [31:0]       beam_mask [4];
    logic [3:0]        closes;
    logic              conflict;
    logic              tracked_end;

    logic        drain;
    logic [1:0]  drain_beam;
    logic        cap_reached;
    logic        candidate_push;
    logic [57:0] candidate_in;
    logic [57:0] candidate_head;
    logic [11:0] head_first;
    logic [11:0] head_last;
    logic [11:0] span;
    logic [CANDIDATE_DEPTH-1:0] candidate_filled;

    logic        close_push_first;
    logic        close_push_second;
    logic [63:0] close_first;
    logic [63:0] close_second;
    logic        close_held;
    logic [63:0] close_hold;
    logic        close_overrun;

    // pass start and end
    always_comb begin
        timer_fire = timer_armed && timer_count == TIMEOUT_LAST;
        for (int h = 0; h < 2; h++) begin
            full_ready[h] = pending[h] && written[16 * h +: 16] == 16'hffff && receivers_empty;
            early_cause[h] = start_request[h]
                          || (timer_fire && timer_half == h[0])
                          || (open_valid && open_half != h[0]);
            start_ready[h] = pending[h] && (early_cause[h] || full_ready[h]);
        end
        complete = run_active && tracked_end && !(|waiting) && !candidate_filled[0] && !(|resolver_busy);
        abort_open = run_active && open_valid && open_half == run_half;
        stop = run_active && (complete || abort_open || bist_start);
        start = (!run_active || stop) && !bist_start && (|start_ready);
        start_half = start_ready[0] ? 1'b0 : 1'b1;
        clear_pass = stop || start;
        aborted_count = 4'($countones(waiting)) + 4'($countones(candidate_filled)) + 4'($countones(resolver_busy));
    end

    assign resolver_flush = stop && !complete;

    // dwell number of each half
    // a dwell always lives in the half of its number's parity, so the number follows from the
    // writer's next dwell number; a dwell being opened counts from the cycle after open_valid
    logic [15:0] newest;
    logic [15:0] dwell_of [2];

    assign newest = dwell_next - 16'd1 - 16'(open_valid);
    assign dwell_of[0] = newest[0] ? newest - 16'd1 : newest;
    assign dwell_of[1] = newest[0] ? newest : newest - 16'd1;

    // pending dwells and time-out
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
            start_request <= '0;
            timer_armed <= 1'b0;
            timer_half <= 1'b0;
            timer_count <= '0;
        end else if (bist_start) begin
            pending <= '0;
            start_request <= '0;
            timer_armed <= 1'b0;
        end else begin
            if (timer_armed) begin
                timer_count <= timer_count + 13'd1;
            end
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
                start_request[open_half] <= 1'b0;
                if (timer_half == open_half) begin
                    timer_armed <= 1'b0;
                end
            end
        end
    end

    // coincidence rule of the pass, taken at its start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_pass_two <= 1'b0;
            run_pass_four <= 1'b0;
            run_vote_all <= 1'b0;
        end else if (start) begin
            run_pass_two <= pass_bursts == 3'd2;
            run_pass_four <= pass_bursts == 3'd4;
            run_vote_all <= vote_all;
        end
    end

    // pass context
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_active <= 1'b0;
            run_half <= 1'b0;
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
                run_written <= written[16 * start_half +: 16];
                run_early <= written[16 * start_half +: 16] != 16'hffff;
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
                    run_dropped <= saturate_add(run_dropped, 4'($countones(waiting)));
                end
                if (candidate_push) begin
                    run_taken <= run_taken + 10'd1;
                end
                if (cell_accept && evaluate) begin
                    run_last <= evaluated_cell;
                end
            end
        end
    end

    assign pass_dwell = dwell_of[run_half];

    // stepper
    // a refused cell and the reads behind it are dropped and issued again from the accepted cell, so no cell buffer is needed;
    // the stepper yields the banks to the hit bank writer while a receiver holds a record, so that a pass never holds a
    // partition's link
    assign step = run_active && !steps_done && !replay_hold && !candidate_filled[CANDIDATE_DEPTH-1] && !records_waiting;
    assign read_valid = step && !issue_flush;

    // The read pipeline below shifts only while it holds a read. A stage that holds no
    // read keeps stale fields, which are read only under pipe_valid.
    assign pipe_busy = step || pipe_valid != 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            steps_done <= 1'b1;
            replay_hold <= 1'b0;
            issue_flush <= 1'b0;
            issue_index <= '0;
            accept_flush <= 1'b0;
            accept_index <= '0;
        end else begin
            if (clear_pass) begin
                steps_done <= !start;
                issue_flush <= 1'b0;
                issue_index <= '0;
            end else if (replay) begin
                steps_done <= 1'b0;
                issue_flush <= accept_flush;
                issue_index <= accept_index;
            end else if (step) begin
                if (issue_flush) begin
                    steps_done <= 1'b1;
                end else begin
                    issue_index <= issue_index + 13'd1;
                    issue_flush <= issue_index + 13'd1 == unfold_cells;
                end
            end

            if (clear_pass) begin
                replay_hold <= 1'b0;
            end else if (replay) begin
                replay_hold <= 1'b1;
            end else if (!(|waiting)) begin
                replay_hold <= 1'b0;
            end

            if (clear_pass) begin
                accept_flush <= 1'b0;
                accept_index <= '0;
            end else if (cell_accept) begin
                accept_flush <= accept_index + 13'd1 == unfold_cells;
                accept_index <= accept_index + 13'd1;
            end
        end
    end

    // residue counters beside each bank
    // the second copy follows the accepted cell and restores the first one on a replay
    for (genvar k = 0; k < 4; k++) begin : gen_bank
        residue_counter u_residue (
            .clk        (clk),
            .rst_n      (rst_n),
            .clear      (clear_pass),
            .load       (replay),
            .load_value (accept_residue[k]),
            .advance    (read_valid),
            .last       (prf_last[k]),
            .residue    (residue[k])
        );

        residue_counter u_accept_residue (
            .clk        (clk),
            .rst_n      (rst_n),
            .clear      (clear_pass),
            .load       (1'b0),
            .load_value (9'd0),
            .advance    (cell_accept && !accept_flush),
            .last       (prf_last[k]),
            .residue    (accept_residue[k])
        );

        assign read_addr[k] = {run_half, residue[k][8:1]};

        // byte select and written mask
        // the odd-cell select travels with the read, because the accepted cell may still trail it
        always_ff @(posedge clk) begin
            if (pipe_busy) begin
                pipe_odd[k] <= {pipe_odd[k][1:0], residue[k][0]};
            end
        end

        always_comb begin
            for (int b = 0; b < 4; b++) begin
                if (pipe_odd[k][2]) begin
                    arriving[32 * k + 8 * b +: 8] = read_data[k][32 + 8 * b +: 8];
                end else begin
                    arriving[32 * k + 8 * b +: 8] = read_data[k][8 * b +: 8];
                end
                if (!run_written[4 * k + b] || pipe_zero[2]) begin
                    arriving[32 * k + 8 * b +: 8] = 8'd0;
                end
            end
        end
    end

    // bank read latency
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pipe_valid <= '0;
        end else if (clear_pass || replay) begin
            pipe_valid <= '0;
        end else begin
            pipe_valid <= {pipe_valid[2:0], step};
        end
    end

    always_ff @(posedge clk) begin
        if (pipe_busy) begin
            pipe_zero <= {pipe_zero[1:0], issue_flush};
        end
    end

    // near, centre and passes
    // passes are found as the cell arrives and used a cycle later, when the histories already hold
    // the arriving cell; the decision then drives only registered control
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            logic [3:0] seen;
            logic       centre;
            logic       two_seen;
            logic       three_seen;
            logic       four_seen;
            centre = 1'b0;
            for (int k = 0; k < 4; k++) begin
                near[32 * k + 8 * b +: 8] = arriving[32 * k + 8 * b +: 8] | history0[32 * k + 8 * b +: 8] | history1[32 * k + 8 * b +: 8];
                seen[k] = |near[32 * k + 8 * b +: 8];
                centre = centre | (|history0[32 * k + 8 * b +: 8]);
                cell_mask[32 * b + 8 * k +: 8] = history0[32 * k + 8 * b +: 8] | history1[32 * k + 8 * b +: 8] | history2[32 * k + 8 * b +: 8];
            end
            two_seen = (seen[0] && seen[1]) || (seen[0] && seen[2]) || (seen[0] && seen[3])
                    || (seen[1] && seen[2]) || (seen[1] && seen[3]) || (seen[2] && seen[3]);
            three_seen = (seen[0] && seen[1] && seen[2])
                      || (seen[0] && seen[1] && seen[3])
                      || (seen[0] && seen[2] && seen[3])
                      || (seen[1] && seen[2] && seen[3]);
            four_seen = &seen;
            if (run_pass_two) begin
                passes_next[b] = centre && two_seen;
            end else if (run_pass_four) begin
                passes_next[b] = centre && four_seen;
            end else begin
                passes_next[b] = centre && three_seen;
            end
        end
        evaluate = pipe_valid[3] && accept_index != 13'd0;
        evaluated_cell = 12'(accept_index - 13'd1);
    end

    always_ff @(posedge clk) begin
        if (pipe_busy) begin
            passes <= passes_next;
        end
    end

    // candidate runs
    // a cell that closes a run waits until every earlier candidate has left, which keeps the end-cell and beam order;
    // once the pass has taken its 512 candidates, every later one is dropped, so no order is kept and no cell waits
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            closes[b] = (run_open[b] && !passes[b]) || (passes[b] && accept_flush);
        end
        conflict = evaluate && (|waiting) && !cap_reached && ((|closes) || (|(passes & waiting)));
        cell_accept = pipe_valid[3] && !conflict && !clear_pass;
        replay = pipe_valid[3] && conflict && !clear_pass;
    end

    // histories
    // every arriving cell is shifted in, and a replay shifts the refused cell back out; the pipeline
    // is empty in the cycle after a clear, so the clear is taken from a register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_clear <= 1'b0;
            history0 <= '0;
            history1 <= '0;
            history2 <= '0;
        end else begin
            history_clear <= clear_pass;
            if (history_clear) begin
                history0 <= '0;
                history1 <= '0;
                history2 <= '0;
            end else if (replay) begin
                history0 <= history1;
                history1 <= history2;
            end else if (pipe_valid[2]) begin
                history0 <= arriving;
                history1 <= history0;
                history2 <= history1;
            end
        end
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
            if (drain && cap_reached) begin
                waiting <= '0;
            end else if (drain) begin
                waiting[drain_beam] <= 1'b0;
            end
            if (cell_accept && evaluate) begin
                tracked_end <= accept_flush;
                for (int b = 0; b < 4; b++) begin
                    if (passes[b]) begin
                        run_open[b] <= !accept_flush;
                        waiting[b] <= accept_flush;
                    end else if (run_open[b]) begin
                        run_open[b] <= 1'b0;
                        waiting[b] <= 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (cell_accept && evaluate) begin
            for (int b = 0; b < 4; b++) begin
                if (passes[b]) begin
                    last_cell[b] <= evaluated_cell;
                    if (run_open[b]) begin
                        beam_mask[b] <= beam_mask[b] | cell_mask[32 * b +: 32];
                    end else begin
                        first_cell[b] <= evaluated_cell;
                        beam_mask[b] <= cell_mask[32 * b +: 32];
                    end
                end
            end
        end
    end

    // drain and cap
    // after the cap, every waiting candidate is dropped and counted in the cycle after it closed
    always_comb begin
        drain_beam = 2'd0;
        for (int b = 3; b >= 0; b--) begin
            if (waiting[b]) begin
                drain_beam = 2'(b);
            end
        end
        cap_reached = run_taken == 10'd512;
        drain = (|waiting) && (!candidate_filled[CANDIDATE_DEPTH-1] || cap_reached) && !clear_pass;
        candidate_push = drain && !cap_reached;
        candidate_in = {drain_beam, first_cell[drain_beam], last_cell[drain_beam], beam_mask[drain_beam]};
    end

    // the fifo keeps the first and last cell, and the range and extent are formed at its head
    shift_fifo #(
        .WIDTH (58),
        .DEPTH (CANDIDATE_DEPTH)
    ) u_candidate_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (clear_pass),
        .push      (candidate_push),
        .push_data (candidate_in),
        .pop       (candidate_take),
        .head      (candidate_head),
        .filled    (candidate_filled)
    );

    always_comb begin
        head_first = candidate_head[55:44];
        head_last = candidate_head[43:32];
        span = head_last - head_first;
        candidate = {candidate_head[57:56],
                     12'(({1'b0, head_first} + {1'b0, head_last}) >> 1),
                     (span > 12'd15) ? 4'd15 : span[3:0],
                     candidate_head[31:0]};
    end

    assign candidate_valid = candidate_filled[0];

    // closing reports
    always_comb begin
        close_push_first = 1'b0;
        close_push_second = 1'b0;
        close_first = closing_word(dwell_of[run_half], run_plots, !complete, run_cap, bist_start && !complete, ~run_written,
                                   run_last, saturate_add(run_dropped, complete ? 4'd0 : aborted_count), run_early);
        close_second = '0;
        if (stop) begin
            close_push_first = 1'b1;
        end
        if (bist_start) begin
            for (int h = 0; h < 2; h++) begin
                if (pending[h]) begin
                    close_second = closing_word(dwell_of[h], 10'd0, 1'b1, 1'b0, 1'b1, ~written[16 * h +: 16],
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

    // a closing report that finds no room waits in the hold register, and a further one is lost
    assign closing_valid = close_held || close_push_first;
    assign closing = close_held ? close_hold : close_first;

    always_comb begin
        close_overrun = 1'b0;
        if (close_held) begin
            close_overrun = (close_push_first && !closing_taken) || close_push_second;
        end else if (closing_taken) begin
            close_overrun = 1'b0;
        end else begin
            close_overrun = close_push_second;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_held <= 1'b0;
        end else if (close_held) begin
            close_held <= !closing_taken || close_push_first;
        end else begin
            close_held <= (close_push_first && !closing_taken) || close_push_second;
        end
    end

    // a second report comes only with a first one, and an empty hold may take either report, so
    // the load is chosen from the registered fill state alone
    always_ff @(posedge clk) begin
        if (close_held) begin
            if (!closing_full) begin
                close_hold <= close_first;
            end
        end else if (closing_full) begin
            close_hold <= close_first;
        end else begin
            close_hold <= close_second;
        end
    end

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
            overrun_event <= close_overrun;
            if (stop && !complete) begin
                dropped_candidates <= aborted_count;
            end else begin
                dropped_candidates <= (drain && cap_reached) ? 4'($countones(waiting)) : 4'd0;
            end
        end
    end

endmodule
