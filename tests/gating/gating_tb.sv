`timescale 1ns / 1ps

module gating_tb;

    localparam int OP_WRITE = 0;
    localparam int OP_READ = 1;
    localparam int OP_FETCH = 2;
    localparam int DONE = 1;
    localparam int BUSY = 2;
    localparam int BROADCAST = 15;
    localparam int CELLS = 512;

    localparam int POWER_UP = 0;
    localparam int BIST_ENTRY = 1;
    localparam int BIST_RESET = 2;
    localparam int CORE_RESET = 3;
    localparam int RING_RESET = 4;
    localparam int CONFIGURATION = 5;
    localparam int CASES = 6;

    // every engine is done within 14,400 cycles of its start; the rest is ring latency and polling
    localparam int BIST_LIMIT = 16000;

    logic clk = 0;
    logic ring_clk = 0;
    logic rst_n = 1;
    logic ring_rst_n = 1;
    logic [63:0] cycle = 0;

    logic [3:0][1:0] beam_tag = 0;
    logic [3:0][31:0] beam_data = 0;
    logic [71:0] wx_in;
    logic [71:0] wx_out;
    logic plot_valid;
    logic plot_ready;
    logic [63:0] plot_data;
    logic ring_in_valid;
    logic [7:0] ring_in_data;
    logic ring_out_valid;
    logic [7:0] ring_out_data;
    logic [19:0] scan_out;

    yuhina_mtd dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .beam0_tag      (beam_tag[0]),
        .beam0_data     (beam_data[0]),
        .beam1_tag      (beam_tag[1]),
        .beam1_data     (beam_data[1]),
        .beam2_tag      (beam_tag[2]),
        .beam2_data     (beam_data[2]),
        .beam3_tag      (beam_tag[3]),
        .beam3_data     (beam_data[3]),
        .wx_in          (wx_in),
        .wx_out         (wx_out),
        .plot_valid     (plot_valid),
        .plot_ready     (plot_ready),
        .plot_data      (plot_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (20'd0),
        .scan_out       (scan_out)
    );

    ring_host u_host (
        .ring_clk       (ring_clk),
        .cycle          (cycle),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    plot_monitor u_plot (
        .clk        (clk),
        .rst_n      (rst_n),
        .cycle      (cycle),
        .plot_valid (plot_valid),
        .plot_data  (plot_data),
        .plot_ready (plot_ready)
    );

    weather_check u_weather (
        .clk    (clk),
        .wx_in  (wx_in),
        .wx_out (wx_out)
    );

    bind RM_IHPSG13_1P_1024x64_c2_bm_bist macro_monitor #(.WORDS(1024)) u_gating_monitor (.*);
    bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_monitor #(.WORDS(512)) u_gating_monitor (.*);
    bind RM_IHPSG13_1P_256x32_c2_bm_bist macro_monitor #(.WORDS(256)) u_gating_monitor (.*);
    bind RM_IHPSG13_1P_64x64_c2_bm_bist macro_monitor #(.WORDS(64)) u_gating_monitor (.*);

    // clocks
    // the ring clock edges fall on falling clk edges, which keeps the run at two time steps a cycle
    initial begin
        forever begin
            #5 clk = 1;
            #5 clk = 0;
            ring_clk = 1;
            #5 clk = 1;
            #5 clk = 0;
            #5 clk = 1;
            #5 clk = 0;
            ring_clk = 0;
            #5 clk = 1;
            #5 clk = 0;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // verdicts
    string case_names [CASES] = '{"power-up", "bist entry and exit", "core reset in mid-bist",
                                  "core reset alone", "ring reset alone", "configuration behind gates"};
    int case_errors [CASES] = '{0, 0, 0, 0, 0, 0};
    int current = POWER_UP;
    int other_errors = 0;
    string start_label = "";

    function automatic void fail(int which, string message);
        $display("FAIL [%s] %0t cycle %0d: %s", case_names[which], $time, cycle, message);
        case_errors[which]++;
    endfunction

    // failures of the reused monitors count for the case that runs when they occur
    always @(negedge clk) begin
        int now;
        now = u_host.errors + u_plot.errors + u_weather.errors + gating_pkg::protocol_errors;
        if (now != other_errors) begin
            case_errors[current] += now - other_errors;
            other_errors = now;
        end
    end

    bit finished = 0;

    task automatic finish_run();
        int passed = 0;
        int failed = 0;
        if (finished)
            forever @(negedge clk);
        finished = 1;
        for (int which = 0; which < CASES; which++) begin
            $display("%s %s: %s", start_label, case_names[which], case_errors[which] == 0 ? "PASS" : "FAIL");
            if (case_errors[which] == 0)
                passed++;
            else
                failed++;
        end
        $display("%s: %0d passed, %0d failed, %0d cycles", start_label, passed, failed, cycle);
        $finish;
        forever @(negedge clk);
    endtask

    // a self-test run ends at its first failure
    initial
        if ($test$plusargs("stop_on_fail"))
            forever begin
                #640;
                if (case_errors.sum() != 0)
                    finish_run();
            end

    initial begin
        #(400000 * 10.0);
        fail(current, "watchdog: the run did not end within 400,000 cycles");
        finish_run();
    end

    // long waits take one step, then land on a falling edge
    task automatic wait_cycles(int count);
        if (count > 4) begin
            #(real'(count - 2) * 10.0);
            count = 2;
        end
        repeat (count) @(negedge clk);
    endtask

    // stimulus
    // weights of burst 0, a DFT with a gain of 0.4, so that a target that turns by
    // f * 45 degrees a pulse lands in filter f
    function automatic logic [31:0] weight(int f, int p);
        int cosine [8] = '{13107, 9268, 0, -9268, -13107, -9268, 0, 9268};
        int m = (f * p) % 8;
        logic [15:0] real_part = 16'(cosine[m]);
        logic [15:0] imaginary_part = 16'(cosine[(m + 2) % 8]);
        return {real_part, imaginary_part};
    endfunction

    function automatic logic [31:0] mix(logic [31:0] x);
        x = x ^ (x >> 16);
        x = x * 32'h7feb352d;
        x = x ^ (x >> 15);
        x = x * 32'h846ca68b;
        x = x ^ (x >> 16);
        return x;
    endfunction

    // targets per beam: range cell, amplitude, filter
    localparam int TARGETS = 6;
    int target_cell [4][TARGETS] = '{'{40, 41, 180, 300, 420, 500},
                                     '{3, 120, 121, 260, 390, 508},
                                     '{20, 140, 240, 250, 330, 470},
                                     '{70, 100, 125, 200, 300, 450}};
    int target_amplitude [4][TARGETS] = '{'{3000, 2500, 900, 16000, 1500, 30000},
                                          '{25000, 700, 3000, 1800, 9000, 12000},
                                          '{2500, 1200, 28000, 400, 3000, 6000},
                                          '{1000, 20000, 2000, 3500, 5000, 9000}};
    int target_filter [4][TARGETS] = '{'{1, 1, 3, 0, 7, 5},
                                       '{2, 6, 6, 4, 1, 3},
                                       '{0, 5, 2, 7, 3, 1},
                                       '{4, 0, 6, 2, 5, 7}};

    // sine and cosine of k * 45 degrees, scaled by 1/sqrt(2) where they are not 0 or 1
    function automatic int cosine_of(int k, int amplitude);
        int table_value [8] = '{1000, 707, 0, -707, -1000, -707, 0, 707};
        return amplitude * table_value[k % 8] / 1000;
    endfunction

    function automatic logic [31:0] sample(int beam, int pulse, int range_cell);
        logic [31:0] noise = mix(32'(beam * 65536 + pulse * 512 + range_cell) ^ 32'h5bd1_e995);
        int value_i = int'(noise[9:0]) - 512;
        int value_q = int'(noise[25:16]) - 512;
        for (int t = 0; t < TARGETS; t++)
            if (target_cell[beam][t] == range_cell) begin
                int turn = (target_filter[beam][t] * pulse) % 8;
                value_i += cosine_of(turn, target_amplitude[beam][t]);
                value_q += cosine_of(turn + 6, target_amplitude[beam][t]);
            end
        return {16'(value_i), 16'(value_q)};
    endfunction

    // reference of one burst from the interface specification (Doppler filter, CFAR detection)
    function automatic int log_magnitude(longint magnitude);
        int table_value [16] = '{0, 1, 1, 2, 3, 3, 4, 4, 5, 5, 6, 6, 6, 7, 7, 7};
        int e = 0;
        int t;
        if (magnitude == 0)
            return 0;
        for (int bit_index = 0; bit_index < 40; bit_index++)
            if (magnitude[bit_index])
                e = bit_index;
        t = e >= 4 ? int'((magnitude >> (e - 4)) & 15) : int'((magnitude << (4 - e)) & 15);
        return 8 * (e + 1) + table_value[t];
    endfunction

    int levels [4][CELLS][8];

    function automatic void compute_levels();
        for (int beam = 0; beam < 4; beam++)
            for (int range_cell = 0; range_cell < CELLS; range_cell++)
                for (int f = 0; f < 8; f++) begin
                    longint accumulator_i = 0;
                    longint accumulator_q = 0;
                    longint y_i;
                    longint y_q;
                    for (int p = 0; p < 8; p++) begin
                        logic [31:0] x = sample(beam, p, range_cell);
                        logic [31:0] w = weight(f, p);
                        longint x_i = longint'($signed(x[31:16]));
                        longint x_q = longint'($signed(x[15:0]));
                        longint w_i = longint'($signed(w[31:16]));
                        longint w_q = longint'($signed(w[15:0]));
                        accumulator_i += w_i * x_i - w_q * x_q;
                        accumulator_q += w_i * x_q + w_q * x_i;
                    end
                    y_i = accumulator_i >>> 15;
                    y_q = accumulator_q >>> 15;
                    levels[beam][range_cell][f] = log_magnitude((y_i < 0 ? -y_i : y_i) + (y_q < 0 ? -y_q : y_q));
                end
    endfunction

    function automatic logic [7:0] expected_hits(int beam, int range_cell, int threshold, int interval);
        logic [7:0] hits = 0;
        bit lag_complete = range_cell - 17 >= 0;
        bit lead_complete = range_cell + 17 <= interval - 1;
        if (range_cell >= interval)
            return 0;
        for (int f = 0; f < 8; f++) begin
            int lag = 0;
            int lead = 0;
            int level = levels[beam][range_cell][f];
            for (int d = 2; d <= 17; d++) begin
                if (lag_complete)
                    lag += levels[beam][range_cell - d][f];
                if (lead_complete)
                    lead += levels[beam][range_cell + d][f];
            end
            if (lag_complete && lead_complete)
                hits[f] = 32 * level > lag + lead + 32 * threshold;
            else if (lag_complete)
                hits[f] = 16 * level > lag + 16 * threshold;
            else
                hits[f] = 16 * level > lead + 16 * threshold;
        end
        return hits;
    endfunction

    // configuration written over the ring: per partition T_k and N_k, and the top's registers
    int thresholds [4][4] = '{'{20, 31, 32, 33}, '{40, 41, 42, 43}, '{24, 51, 52, 53}, '{32, 61, 62, 63}};
    int intervals [4][4] = '{'{512, 301, 302, 303}, '{400, 311, 312, 313}, '{250, 321, 322, 323}, '{130, 331, 332, 333}};
    int top_intervals [4] = '{497, 401, 333, 256};
    int unfold_cells = 700;
    int velocity_bins = 200;
    int velocity_steps [4] = '{16'h1234, 16'h2345, 16'h3456, 16'h4567};

    // detection records at the partition ports
    logic [3:0] det_valid;
    logic [3:0][19:0] det_data;
    assign det_valid[0] = dut.u_beam0.det_valid;
    assign det_valid[1] = dut.u_beam1.det_valid;
    assign det_valid[2] = dut.u_beam2.det_valid;
    assign det_valid[3] = dut.u_beam3.det_valid;
    assign det_data[0] = dut.u_beam0.det_data;
    assign det_data[1] = dut.u_beam1.det_data;
    assign det_data[2] = dut.u_beam2.det_data;
    assign det_data[3] = dut.u_beam3.det_data;

    logic [19:0] records [4][$];
    bit collecting = 0;
    int records_under_bist = 0;

    always @(posedge clk)
        if (collecting)
            for (int beam = 0; beam < 4; beam++)
                if (det_valid[beam] === 1'b1) begin
                    records[beam].push_back(det_data[beam]);
                    if (any_bist_enable())
                        records_under_bist++;
                end

    function automatic bit any_bist_enable();
        for (int id = 0; id < gating_pkg::macros; id++)
            if (gating_pkg::bist_en[id] !== 1'b0)
                return 1;
        return 0;
    endfunction

    function automatic int check_records(int which, int beam, int count, int dwell, int threshold, int interval, string what);
        int mismatches = 0;
        for (int range_cell = 0; range_cell < count; range_cell++) begin
            logic [19:0] expected = {1'(dwell), 2'd0, 9'(range_cell), expected_hits(beam, range_cell, threshold, interval)};
            if (range_cell >= records[beam].size()) begin
                fail(which, $sformatf("%s: beam %0d sent %0d records, expected %0d", what, beam, records[beam].size(), count));
                return mismatches + 1;
            end
            if (records[beam][range_cell] !== expected) begin
                mismatches++;
                if (mismatches <= 4)
                    fail(which, $sformatf("%s: beam %0d record %0d is %05h, expected %05h", what, beam, range_cell, records[beam][range_cell], expected));
            end
        end
        return mismatches;
    endfunction

    // pins of the macros
    task automatic check_bist_pins(int which, logic expected, string what);
        int wrong = 0;
        for (int id = 0; id < gating_pkg::macros; id++)
            if (gating_pkg::bist_en[id] !== expected || (expected == 0 && gating_pkg::bist_men[id] !== 1'b0)) begin
                wrong++;
                if (wrong <= 4)
                    fail(which, $sformatf("%s: %s has A_BIST_EN %b A_BIST_MEN %b", what, gating_pkg::macro_path[id],
                                          gating_pkg::bist_en[id], gating_pkg::bist_men[id]));
            end
    endtask

    function automatic int partition_of(int id);
        for (int beam = 0; beam < 4; beam++)
            if (index_of(gating_pkg::macro_path[id], $sformatf(".u_beam%0d.", beam)) >= 0)
                return beam;
        return -1;
    endfunction

    function automatic int index_of(string text, string part);
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part)
                return i;
        return -1;
    endfunction

    // ring access
    task automatic expect_register(int which, int node, logic [15:0] address, logic [31:0] mask, logic [31:0] expected, string what);
        logic [31:0] value;
        int errors_before = u_host.errors;
        current = which;
        u_host.read(node, address, value);
        if (u_host.errors == errors_before && (value & mask) !== (expected & mask))
            fail(which, $sformatf("%s: node %0d address 0x%04h reads 0x%08h, expected 0x%08h under 0x%08h",
                                  what, node, address, value, expected, mask));
    endtask

    task automatic reset_both();
        rst_n = 1;
        ring_rst_n = 1;
        #1;
        rst_n = 0;
        ring_rst_n = 0;
        wait_cycles(20);
        #1.7;
        rst_n = 1;
        ring_rst_n = 1;
        u_host.idle(12);
        u_host.flush();
    endtask

    task automatic write_weights();
        for (int f = 0; f < 8; f++)
            for (int p = 0; p < 8; p++)
                u_host.write(BROADCAST, 16'h0100 + 16'(8 * f + p), weight(f, p));
    endtask

    task automatic set_run(bit run);
        u_host.write(BROADCAST, 16'h0010, 32'(run));
    endtask

    // BIST through the top's control register
    task automatic run_bist(int which, string what);
        logic [3:0] status;
        logic [31:0] value = 0;
        longint start;

        current = which;
        gating_pkg::clear_counts();
        u_host.access(OP_WRITE, 0, 16'h0010, 1, status, value);
        if (status != DONE)
            fail(which, $sformatf("%s: BIST start answered 0x%0h", what, status));
        start = longint'(u_host.last_frame_end);
        value = 0;
        while (value[4:0] != 5'h1f && longint'(cycle) < start + BIST_LIMIT) begin
            u_host.read(0, 16'h0011, value);
            if (value[4:0] != 5'h1f && (!value[10] || value[9:5] != 0))
                fail(which, $sformatf("%s: BIST status 0x%08h while the engines run", what, value));
        end
        if (value[4:0] != 5'h1f || value[10] || value[9:5] != 0)
            fail(which, $sformatf("%s: BIST status 0x%08h %0d cycles after the start, expected 0x1f", what, value,
                                  longint'(cycle) - start));
        else
            $display("%s: all engines done without a failure, seen %0d cycles after the start frame", what,
                     longint'(u_host.answer_cycle) - start);
        check_bist_pins(which, 0, {what, ", after the run"});
        for (int id = 0; id < gating_pkg::macros; id++)
            if (gating_pkg::bist_operations[id] != 14 * gating_pkg::macro_words[id])
                fail(which, $sformatf("%s: %s took %0d BIST operations, expected 14N = %0d", what,
                                      gating_pkg::macro_path[id], gating_pkg::bist_operations[id], 14 * gating_pkg::macro_words[id]));
        for (int node = 1; node <= 4; node++)
            expect_register(which, node, 16'h0011, 32'h71, 32'h10, {what, ", partition status after the run"});
    endtask

    // samples
    task automatic send_burst(int pulses, bit new_dwell);
        for (int pulse = 0; pulse < pulses; pulse++)
            for (int range_cell = 0; range_cell < CELLS; range_cell++) begin
                @(posedge clk);
                for (int beam = 0; beam < 4; beam++) begin
                    beam_tag[beam] <= pulse == 0 && range_cell == 0 && new_dwell ? 2'd3 : 2'd1;
                    beam_data[beam] <= sample(beam, pulse, range_cell);
                end
            end
        @(posedge clk);
        beam_tag <= 0;
        beam_data <= 0;
    endtask

    task automatic wait_records(int count, int timeout);
        longint limit = longint'(cycle) + timeout;
        while (longint'(cycle) < limit && (records[0].size() < count || records[1].size() < count
                                           || records[2].size() < count || records[3].size() < count))
            wait_cycles(64);
    endtask

    function automatic int find_closing(int dwell);
        for (int i = 0; i < u_plot.reports.size(); i++)
            if (u_plot.reports[i][63] && u_plot.reports[i][62:47] == 16'(dwell))
                return i;
        return -1;
    endfunction

    task automatic wait_closing(int dwell, int timeout);
        longint limit = longint'(cycle) + timeout;
        while (longint'(cycle) < limit && find_closing(dwell) < 0)
            wait_cycles(16);
    endtask

    // cases

    task automatic power_up();
        int sizes [int];
        current = POWER_UP;

        // the clocks run first until the synchronizers are out of reset, so that the first reset reaches
        // every register as an edge: the cell models clear a register only at an edge of its reset or
        // clock, and a reset net that starts low behind a closed gate has neither
        if (!$test$plusargs("reset_at_start"))
            wait_cycles(16);
        fork
            reset_both();
            begin
                // the bist enable must clear on clock edges inside the reset
                #1;
                repeat (3) @(posedge clk);
                @(negedge clk);
                gating_pkg::armed = 1;
                check_bist_pins(POWER_UP, 0, "three edges into the first reset");
                gating_pkg::clear_counts();
            end
        join
        u_plot.reports.delete();
        u_plot.report_cycles.delete();
        foreach (gating_pkg::macro_words[id])
            if (id < gating_pkg::macros)
                sizes[gating_pkg::macro_words[id]] = sizes.exists(gating_pkg::macro_words[id]) ? sizes[gating_pkg::macro_words[id]] + 1 : 1;
        if (gating_pkg::macros != 20 || sizes[1024] != 8 || sizes[512] != 4 || sizes[256] != 4 || sizes[64] != 4)
            fail(POWER_UP, $sformatf("%0d macros found, expected 8, 4, 4 and 4 of 1024, 512, 256 and 64 words", gating_pkg::macros));
        wait_cycles(100);
        check_bist_pins(POWER_UP, 0, "100 cycles after the first reset");
        for (int id = 0; id < gating_pkg::macros; id++)
            if (gating_pkg::bist_en_seen[id])
                fail(POWER_UP, $sformatf("%s: A_BIST_EN was high after the reset", gating_pkg::macro_path[id]));
        expect_register(POWER_UP, 0, 16'h0000, 32'h1, 32'h1, "top node sees the clk domain out of reset");
        expect_register(POWER_UP, 0, 16'h0011, 32'hffffffff, 0, "top BIST status after the first reset");
        for (int node = 1; node <= 4; node++)
            expect_register(POWER_UP, node, 16'h0011, 32'h7f, 0, "partition status after the first reset");
    endtask

    task automatic configure();
        current = CONFIGURATION;
        for (int node = 1; node <= 4; node++)
            for (int k = 0; k < 4; k++) begin
                u_host.write(node, 16'h0020 + 16'(k), 32'(thresholds[node - 1][k]) | 32'hffff_ff00);
                u_host.write(node, 16'h0024 + 16'(k), 32'(intervals[node - 1][k]) | 32'hffff_fc00);
            end
        for (int k = 0; k < 4; k++) begin
            u_host.write(0, 16'h0020 + 16'(k), 32'(top_intervals[k]));
            u_host.write(0, 16'h0028 + 16'(k), 32'(velocity_steps[k]));
        end
        u_host.write(0, 16'h0024, 32'(unfold_cells));
        u_host.write(0, 16'h0025, 32'(velocity_bins));

        for (int node = 1; node <= 4; node++)
            for (int k = 0; k < 4; k++) begin
                expect_register(CONFIGURATION, node, 16'h0020 + 16'(k), 32'hffffffff, thresholds[node - 1][k], "T_k read back");
                expect_register(CONFIGURATION, node, 16'h0024 + 16'(k), 32'hffffffff, intervals[node - 1][k], "partition N_k read back");
            end
        for (int k = 0; k < 4; k++) begin
            expect_register(CONFIGURATION, 0, 16'h0020 + 16'(k), 32'hffffffff, top_intervals[k], "top N_k read back");
            expect_register(CONFIGURATION, 0, 16'h0028 + 16'(k), 32'hffffffff, velocity_steps[k], "S_k read back");
        end
        expect_register(CONFIGURATION, 0, 16'h0024, 32'hffffffff, unfold_cells, "UNFOLD_CELLS read back");
        expect_register(CONFIGURATION, 0, 16'h0025, 32'hffffffff, velocity_bins, "VEL_BINS read back");
    endtask

    // a ring reset while the partitions process a burst: frames cut and dropped, clk logic untouched
    task automatic ring_reset_alone();
        logic [143:0] frame;
        logic [31:0] value;
        int records_before;
        int records_after;
        bit answered;
        int quiet_errors = 0;

        current = RING_RESET;
        frame = u_host.build(8'h00, 8'h00, 16'h002a, 32'h0000_5a5a);
        fork
            u_host.send_raw(frame, 9);
            begin
                repeat (4) @(negedge ring_clk);
                #11.3;
                ring_rst_n = 0;
            end
        join
        records_before = records[0].size() + records[1].size() + records[2].size() + records[3].size();
        repeat (40) begin
            @(negedge ring_clk);
            if (ring_out_valid !== 1'b0)
                quiet_errors++;
        end
        records_after = records[0].size() + records[1].size() + records[2].size() + records[3].size();
        if (quiet_errors != 0)
            fail(RING_RESET, $sformatf("ring_out_valid high in %0d cycles of the ring reset", quiet_errors));
        if (records_after == records_before)
            fail(RING_RESET, "no detection record was sent while the ring was in reset");
        u_host.flush();

        // a frame that starts in the first ring cycle after the reset has no start that the node saw
        @(posedge ring_clk);
        #2.0;
        ring_rst_n = 1;
        frame = u_host.build(8'h00, 8'h00, 16'h002b, 32'h0000_7777);
        u_host.send_raw(frame, 9);
        u_host.wait_answer(80, answered);
        if (answered)
            fail(RING_RESET, $sformatf("the frame sent in the first ring cycle after the reset was answered (%0d bytes)", u_host.answer_length));
        u_host.flush();
        u_host.idle(4);

        expect_register(RING_RESET, 0, 16'h002a, 32'hffffffff, velocity_steps[2], "S_2 after a write cut by the ring reset");
        expect_register(RING_RESET, 0, 16'h002b, 32'hffffffff, velocity_steps[3], "S_3 after a frame in the first ring cycle");
        u_host.read(0, 16'h0000, value);
        if (value[15:8] == 0 || value[23:16] != 0 || value[31:24] != 0)
            fail(RING_RESET, $sformatf("top node status 0x%08h, expected framing errors and no CRC or refused counts", value));
        for (int node = 1; node <= 4; node++)
            expect_register(RING_RESET, node, 16'h0020, 32'hffffffff, thresholds[node - 1][0], "T_0 kept through the ring reset");
    endtask

    // ring traffic beside a core reset
    bit loop_stop = 0;
    bit loop_running = 0;
    longint reset_from = 0;
    int busy_seen = 0;
    int node_status_seen = 0;

    task automatic core_reset_ring_loop();
        int node = 0;
        loop_running = 1;
        while (!loop_stop) begin
            logic [3:0] status;
            logic [31:0] value;
            longint sent = longint'(cycle);
            bit within_reset;

            u_host.access(OP_READ, node, node == 0 ? 16'h0013 : 16'h0011, 0, status, value);
            within_reset = !rst_n && sent > reset_from + 40;
            if (within_reset && status != BUSY)
                fail(CORE_RESET, $sformatf("core register read at node %0d inside the core reset answered 0x%0h", node, status));
            if (within_reset && status == BUSY)
                busy_seen++;
            if (status == DONE)
                for (int attempt = 0; attempt < 10; attempt++) begin
                    u_host.access(OP_FETCH, node, 0, 0, status, value);
                    if (status == DONE || status == BUSY)
                        break;
                end

            sent = longint'(cycle);
            u_host.access(OP_READ, node, 16'h0000, 0, status, value);
            if (status != DONE)
                fail(CORE_RESET, $sformatf("node status read at node %0d answered 0x%0h", node, status));
            u_host.access(OP_FETCH, node, 16'h0000, 0, status, value);
            if (status != DONE)
                fail(CORE_RESET, $sformatf("node status fetch at node %0d answered 0x%0h", node, status));
            if (!rst_n && sent > reset_from + 40) begin
                node_status_seen++;
                if (value[0])
                    fail(CORE_RESET, $sformatf("node %0d status 0x%08h shows the clk domain out of reset inside the reset", node, value));
            end
            node = (node + 1) % 5;
        end
        loop_running = 0;
    endtask

    function automatic int store_writes(int beam);
        int count = 0;
        for (int id = 0; id < gating_pkg::macros; id++)
            if (partition_of(id) == beam && gating_pkg::macro_words[id] == 1024)
                count += gating_pkg::writes[id];
        return count;
    endfunction

    // a core reset in mid-pulse with ring traffic, and accesses in the first cycle after it
    task automatic core_reset_alone();
        logic [3:0] status;
        logic [31:0] value;
        int writes_in_reset [4];

        current = CORE_RESET;
        gating_pkg::clear_counts();
        fork
            send_burst(1, 0);
            begin
                wait_cycles(200);
                loop_stop = 0;
                fork
                    core_reset_ring_loop();
                join_none
                wait_cycles(150);
                #3.1;
                rst_n = 0;
                reset_from = longint'(cycle);
            end
        join
        wait_cycles(2);
        for (int beam = 0; beam < 4; beam++) begin
            if (store_writes(beam) == 0)
                fail(CORE_RESET, $sformatf("beam %0d wrote no sample before the core reset", beam));
            writes_in_reset[beam] = store_writes(beam);
        end
        wait_cycles(900);
        loop_stop = 1;
        wait (!loop_running);
        wait_cycles(200);
        if (busy_seen == 0 || node_status_seen == 0)
            fail(CORE_RESET, $sformatf("the core reset saw %0d busy answers and %0d node status reads", busy_seen, node_status_seen));
        for (int beam = 0; beam < 4; beam++)
            if (store_writes(beam) != writes_in_reset[beam])
                fail(CORE_RESET, $sformatf("beam %0d wrote its pulse store inside the core reset", beam));
        check_bist_pins(CORE_RESET, 0, "inside the core reset");

        // a tag 3 and a ring write in the first cycle after the reset
        @(negedge clk);
        rst_n = 1;
        beam_tag[0] = 3;
        beam_data[0] = 32'h0123_4567;
        fork
            begin
                @(negedge clk);
                beam_tag[0] = 0;
            end
            u_host.access(OP_WRITE, 0, 16'h0029, 32'h0000_1234, status, value);
        join
        if (status != DONE && status != BUSY)
            fail(CORE_RESET, $sformatf("write in the first cycle after the core reset answered 0x%0h", status));
        u_host.idle(4);
        expect_register(CORE_RESET, 0, 16'h0029, 32'hffffffff, status == DONE ? 32'h1234 : 32'h0, "S_1 written as the core reset ended");

        // reset values, also of registers behind gates
        expect_register(CORE_RESET, 0, 16'h0000, 32'h1, 32'h1, "top node sees the clk domain out of reset");
        expect_register(CORE_RESET, 0, 16'h0024, 32'hffffffff, 4096, "UNFOLD_CELLS after the core reset");
        expect_register(CORE_RESET, 0, 16'h0025, 32'hffffffff, 256, "VEL_BINS after the core reset");
        expect_register(CORE_RESET, 0, 16'h0020, 32'hffffffff, 512, "top N_0 after the core reset");
        expect_register(CORE_RESET, 0, 16'h0028, 32'hffffffff, 0, "S_0 after the core reset");
        for (int node = 1; node <= 4; node++) begin
            expect_register(CORE_RESET, node, 16'h0020, 32'hffffffff, 24, "T_0 after the core reset");
            expect_register(CORE_RESET, node, 16'h0024, 32'hffffffff, 512, "partition N_0 after the core reset");
            expect_register(CORE_RESET, node, 16'h0011, 32'h7f, 0, "partition status after the core reset");
        end
        u_host.read(1, 16'h0014, value);
        if (value > 1)
            fail(CORE_RESET, $sformatf("beam 0 counts %0d dropped samples after one tag 3 in the first cycle", value));

        // the domain takes writes again
        u_host.write(3, 16'h0021, 32'h0000_0077);
        expect_register(CORE_RESET, 3, 16'h0021, 32'hffffffff, 32'h77, "T_1 written after the core reset");
        for (int beam = 0; beam < 4; beam++)
            if (store_writes(beam) != writes_in_reset[beam])
                fail(CORE_RESET, $sformatf("beam %0d wrote its pulse store with the run bit clear", beam));
    endtask

    // bursts, BIST and resets in one sequence

    initial begin
        logic [3:0] status;
        logic [31:0] value;
        logic [63:0] report;
        int index;
        int first_dwell_records;

        if (!$value$plusargs("start=%s", start_label))
            start_label = "start";
        compute_levels();
        for (int beam = 0; beam < 4; beam++) begin
            int cells_hit = 0;
            for (int range_cell = 0; range_cell < CELLS; range_cell++)
                if (expected_hits(beam, range_cell, thresholds[beam][0], intervals[beam][0]) != 0)
                    cells_hit++;
            $display("beam %0d: %0d cells with hits expected under T_0 %0d and N_0 %0d", beam, cells_hit,
                     thresholds[beam][0], intervals[beam][0]);
        end

        power_up();

        // BIST, then the weights, the configuration and one burst
        run_bist(BIST_ENTRY, "first BIST run");
        current = BIST_ENTRY;
        write_weights();
        configure();
        current = BIST_ENTRY;
        set_run(1);
        collecting = 1;
        send_burst(8, 1);
        wait_records(20, 8000);
        ring_reset_alone();
        current = BIST_ENTRY;
        wait_records(CELLS, 40000);
        for (int beam = 0; beam < 4; beam++) begin
            int same_as_reset = 1;
            if (check_records(BIST_ENTRY, beam, CELLS, 0, thresholds[beam][0], intervals[beam][0], "burst after BIST") != 0)
                fail(CONFIGURATION, $sformatf("beam %0d: records do not follow its T_0 and N_0", beam));
            for (int range_cell = 0; range_cell < CELLS; range_cell++)
                if (expected_hits(beam, range_cell, thresholds[beam][0], intervals[beam][0]) != expected_hits(beam, range_cell, 24, 512))
                    same_as_reset = 0;
            if (same_as_reset && beam != 0)
                fail(CONFIGURATION, $sformatf("beam %0d: the stimulus does not tell its T_0 and N_0 from the reset values", beam));
            records[beam].delete();
        end
        for (int node = 1; node <= 4; node++)
            expect_register(BIST_ENTRY, node, 16'h0015, 32'hffff, 0, "overruns after the burst");

        // the next dwell opens and starts the pass of dwell 0, which runs to UNFOLD_CELLS - 1
        set_run(0);
        set_run(1);
        send_burst(8, 1);
        wait_closing(0, 8000);
        index = find_closing(0);
        if (index < 0) begin
            fail(BIST_ENTRY, "no closing report of dwell 0");
        end else begin
            report = u_plot.reports[index];
            if (index != 0 || report[46:18] != 29'h0fff0 || report[5:0] != 6'b000001)
                fail(BIST_ENTRY, $sformatf("closing report %016h of dwell 0 (report %0d), expected no plot, missing mask fff0, early start", report, index));
            if (report[17:6] != 12'(unfold_cells - 1))
                fail(CONFIGURATION, $sformatf("dwell 0 pass ended at cell %0d, expected UNFOLD_CELLS - 1 = %0d", report[17:6], unfold_cells - 1));
        end

        // BIST during the next burst closes its dwell as aborted, and a core reset cuts the run
        current = BIST_RESET;
        first_dwell_records = records[0].size();
        fork
            u_host.access(OP_WRITE, 0, 16'h0010, 1, status, value);
            wait_closing(1, 2000);
        join
        if (status != DONE)
            fail(BIST_RESET, $sformatf("BIST start during a burst answered 0x%0h", status));
        index = find_closing(1);
        if (index < 0) begin
            fail(BIST_RESET, "no closing report of dwell 1 at the BIST start");
        end else begin
            report = u_plot.reports[index];
            if (report[63:47] != 17'h10001 || report[46:37] != 0 || report[36:34] != 3'b101 || report[33:18] != 16'hffff || report[17:1] != 0)
                fail(BIST_RESET, $sformatf("closing report %016h of dwell 1, expected aborted and incomplete, missing mask ffff", report));
        end
        for (int beam = 0; beam < 4; beam++)
            void'(check_records(BIST_RESET, beam, records[beam].size(), 1, thresholds[beam][0], intervals[beam][0], "records before the BIST start"));
        if (first_dwell_records == 0)
            fail(BIST_RESET, "no record of dwell 1 was sent before the BIST start");
        wait_cycles(3000);
        check_bist_pins(BIST_RESET, 1, "3,000 cycles into BIST");
        if (records_under_bist != 0)
            fail(BIST_RESET, $sformatf("%0d detection records sent under BIST", records_under_bist));
        #3.1;
        rst_n = 0;
        @(posedge clk);
        @(negedge clk);
        for (int id = 0; id < gating_pkg::macros; id++)
            if (gating_pkg::bist_men[id] !== 1'b0 || gating_pkg::bist_en[id] !== 1'b1)
                fail(BIST_RESET, $sformatf("%s: first edge in reset sees A_BIST_MEN %b A_BIST_EN %b, expected 0 and 1",
                                           gating_pkg::macro_path[id], gating_pkg::bist_men[id], gating_pkg::bist_en[id]));
        @(posedge clk);
        @(negedge clk);
        check_bist_pins(BIST_RESET, 0, "second edge in reset");
        wait_cycles(50);
        rst_n = 1;
        wait_cycles(20);
        check_bist_pins(BIST_RESET, 0, "after the reset in mid-BIST");
        if (dut.u_beam0.bist_done !== 0 || dut.u_beam1.bist_done !== 0 || dut.u_beam2.bist_done !== 0 || dut.u_beam3.bist_done !== 0)
            fail(BIST_RESET, "bist_done high after the reset");
        expect_register(BIST_RESET, 0, 16'h0011, 32'hffffffff, 0, "top BIST status after a reset in mid-BIST");
        for (int node = 1; node <= 4; node++)
            expect_register(BIST_RESET, node, 16'h0011, 32'h7f, 0, "partition status after a reset in mid-BIST");
        for (int node = 0; node <= 4; node++)
            expect_register(BIST_RESET, node, 16'h0040, 32'hffffffff, 0, "first fail map summary after a reset in mid-BIST");
        run_bist(BIST_RESET, "BIST run after the reset");
        current = BIST_RESET;
        write_weights();
        set_run(1);
        gating_pkg::clear_counts();
        send_burst(1, 1);
        wait_cycles(20);
        check_bist_pins(BIST_RESET, 0, "samples after the BIST restart");
        for (int beam = 0; beam < 4; beam++)
            if (store_writes(beam) < CELLS / 2)
                fail(BIST_RESET, $sformatf("beam %0d: %0d pulse store writes for %0d samples of 32 bits", beam, store_writes(beam), CELLS));

        core_reset_alone();

        finish_run();
    end

endmodule
