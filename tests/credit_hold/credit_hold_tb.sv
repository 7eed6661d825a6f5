`timescale 1ns / 1ps

module credit_hold_tb #(
    parameter int DOPPLER_TAPS = 1
);

    // shortest pulse interval of the specification
    localparam int INTERVAL = (DOPPLER_TAPS == 1) ? 39000 : 22000;

    logic clk = 0;
    logic ring_clk = 0;
    logic rst_n = 0;
    logic ring_rst_n = 0;
    logic [63:0] cycle = 0;
    logic [1:0] smp_tag = 0;
    logic [31:0] smp_data = 0;
    logic det_valid;
    logic [19:0] det_data;
    logic det_credit = 0;
    logic ring_in_valid;
    logic [7:0] ring_in_data;
    logic ring_out_valid;
    logic [7:0] ring_out_data;
    logic bist_done;
    logic bist_fail;
    logic [3:0] scan_out;

    mtd_beam #(
        .DOPPLER_TAPS (DOPPLER_TAPS)
    ) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .smp_tag        (smp_tag),
        .smp_data       (smp_data),
        .det_valid      (det_valid),
        .det_data       (det_data),
        .det_credit     (det_credit),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .bist_start     (1'b0),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (4'd0),
        .scan_out       (scan_out)
    );

    ring_host #(
        .NODES (1)
    ) u_host (
        .ring_clk       (ring_clk),
        .cycle          (cycle),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    initial
        forever #5.0 clk = ~clk;

    initial begin
        #7.3;
        forever #20.005 ring_clk = ~ring_clk;
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    int errors = 0;

    function automatic void fail(string message);
        $display("FAIL cycle %0d: %s", cycle, message);
        errors++;
    endfunction

    // run settings
    int bursts = 3;
    int hold_burst = 1;
    int hold = 0;
    int offset = 0;
    bit dense = 0;
    int spread_step = (DOPPLER_TAPS == 1) ? 76 : 42;
    int sample_step = 1;
    bit bound = 0;
    int credit_delay = 2;

    // sample source: pulses 0 to 6 dense (one sample every sample_step cycles), pulse 7 spread over its
    // interval unless +dense: sample r spread_step * r cycles after its first, or spread_step * (r + 1)
    // with +bound, the latest that the interface specification allows when spread_step is its figure
    bit sending = 0;
    bit samples_done = 0;
    logic [63:0] start_cycle = 0;
    logic [63:0] next_sample = 0;
    int pulse_count = 0;
    int sample_index = 0;
    logic [31:0] noise = 32'h2545_f491;

    function automatic logic [31:0] xorshift(logic [31:0] x);
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        return x;
    endfunction

    always @(negedge clk) begin
        smp_tag = 2'd0;
        if (sending && cycle == next_sample) begin
            int s;
            s = (pulse_count * 512 + sample_index) % 16384;
            smp_tag = (s == 0) ? 2'd3 : (s % 4096 == 0) ? 2'd2 : 2'd1;
            noise = xorshift(noise);
            smp_data = {16'($signed(noise[31:16]) >>> 2), 16'($signed(noise[15:0]) >>> 2)};
            sample_index++;
            if (sample_index == 512) begin
                sample_index = 0;
                pulse_count++;
                next_sample = start_cycle + 64'(pulse_count) * INTERVAL;
                if (pulse_count == 8 * bursts + 1) begin
                    sending = 0;
                    samples_done = 1;
                end
            end else begin
                if (pulse_count % 8 == 7 && !dense)
                    next_sample = next_sample + 64'((bound && sample_index == 1) ? 2 * spread_step : spread_step);
                else
                    next_sample = next_sample + 64'(sample_step);
            end
        end
    end

    // records in range and burst order, one credit back for each
    int records = 0;
    int credits_returned = 0;
    int out_of_credit = 0;
    logic [63:0] owed [$];
    logic [63:0] hold_start = 0;
    logic [63:0] hold_end = 0;
    bit in_hold;

    always @(posedge clk) begin
        if (det_valid) begin
            int burst;
            logic [11:0] expected;
            burst = records / 512;
            expected = {1'(burst / 4), 2'(burst % 4), 9'(records % 512)};
            if (det_data[19:8] != expected)
                fail($sformatf("record {dwell, burst, range} 0x%03h, expected 0x%03h", det_data[19:8], expected));
            records++;
            if (records > 4 + credits_returned)
                fail($sformatf("record %0d sent with %0d credits returned", records, credits_returned));
            owed.push_back(cycle + 64'(credit_delay));
        end
        if (det_credit)
            credits_returned++;
        if (records == 4 + credits_returned)
            out_of_credit++;
    end

    // the hold: no credit in cycles hold_start to hold_end - 1, then the owed ones one per cycle
    always @(negedge clk) begin
        in_hold = hold != 0 && cycle >= hold_start && cycle < hold_end;
        det_credit = 1'b0;
        if (!in_hold && owed.size() != 0 && owed[0] <= cycle) begin
            det_credit = 1'b1;
            void'(owed.pop_front());
        end
    end

    // doppler weights 0.5 * exp(-j 2 pi f p / 8), the same for every prf
    function automatic logic [31:0] weight(int address);
        int table_value [8] = '{16384, 11585, 0, -11585, -16384, -11585, 0, 11585};
        int n;
        n = ((address >> 3) % 8) * (address % 8) % 8;
        return {16'(table_value[n]), 16'(-table_value[(n + 6) % 8])};
    endfunction

    task automatic wait_until(logic [63:0] target);
        while (cycle < target)
            @(negedge clk);
    endtask

    // overrun count, sticky bits and status
    int overruns = 0;

    task automatic check_registers(string when, int burst);
        logic [31:0] count;
        logic [31:0] sticky;
        logic [31:0] status;
        u_host.read(0, 16'h0015, count);
        u_host.read(0, 16'h0012, sticky);
        u_host.read(0, 16'h0011, status);
        overruns = int'(count[15:0]);
        $display("%s: overruns %0d, sticky errors 0x%0h, status 0x%02h", when, count, sticky, status);
        if (sticky[0] != (count != 0))
            fail($sformatf("%s: sticky overrun bit %0b with %0d overruns", when, sticky[0], count));
        if (count != 0)
            fail($sformatf("%s: overrun register reads %0d", when, count));
        if (sticky[1])
            fail($sformatf("%s: sticky tag error bit set", when));
        if (status[6:0] != {3'b000, 2'(burst % 4), 1'b1, 1'b1})
            fail($sformatf("%s: status 0x%02h, expected run, in a dwell, burst %0d", when, status, burst % 4));
    endtask

    initial begin
        logic [31:0] value;
        logic [63:0] pulse7;
        logic [63:0] end_cycle;
        string pattern;

        void'($value$plusargs("bursts=%d", bursts));
        void'($value$plusargs("hold_burst=%d", hold_burst));
        void'($value$plusargs("hold=%d", hold));
        void'($value$plusargs("offset=%d", offset));
        void'($value$plusargs("spread_step=%d", spread_step));
        void'($value$plusargs("credit_delay=%d", credit_delay));
        void'($value$plusargs("sample_step=%d", sample_step));
        dense = $test$plusargs("dense");
        bound = $test$plusargs("bound");
        $display("taps %0d, interval %0d, pulses 0 to 6 one sample every %0d cycles, pulse 7 %s every %0d cycles, %0d bursts, hold %0d cycles at offset %0d of burst %0d",
                 DOPPLER_TAPS, INTERVAL, sample_step, bound ? "at the bound, sample r at (r + 1) times" : "one sample",
                 dense ? sample_step : spread_step, bursts, hold, offset, hold_burst);
        if (hold_burst >= bursts)
            $fatal(1, "the hold must fall in one of the %0d bursts", bursts);

        fork
            begin
                #(real'(bursts * 8 + 12) * INTERVAL * 10.0);
                fail("watchdog");
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        repeat (20) @(negedge clk);
        rst_n = 1;
        ring_rst_n = 1;
        u_host.idle(12);

        // weights while the run bit is clear, then run
        for (int a = 0; a < 256; a++)
            u_host.write(0, 16'h0100 + 16'(a), weight(a));
        u_host.read(0, 16'h0100 + 16'd9, value);
        if (value != weight(9))
            fail($sformatf("weight 9 reads 0x%08h, written 0x%08h", value, weight(9)));
        u_host.write(0, 16'h0010, 32'd1);
        u_host.expect_read(0, 16'h0011, 32'h7f, 32'h01, "status with the run bit set");

        @(negedge clk);
        start_cycle = cycle + 16;
        next_sample = start_cycle;
        pulse7 = start_cycle + 64'(8 * hold_burst + 7) * INTERVAL;
        hold_start = pulse7 + 64'(offset);
        hold_end = hold_start + 64'(hold);
        sending = 1;

        // after pulse 0 of the next burst is written
        wait_until(start_cycle + 64'(8 * hold_burst + 8) * INTERVAL + 64'(512 * sample_step) + 8);
        check_registers($sformatf("after pulse 0 of burst %0d", hold_burst + 1), hold_burst + 1);

        // at the end, with every record of the complete bursts received
        wait (samples_done);
        end_cycle = cycle + INTERVAL;
        while (records < 512 * bursts && cycle < end_cycle)
            @(negedge clk);
        if (records != 512 * bursts)
            fail($sformatf("%0d records received, expected %0d", records, 512 * bursts));
        check_registers("at the end", bursts);
        u_host.expect_read(0, 16'h0013, 32'hffff, 32'd0, "tag errors");
        u_host.expect_read(0, 16'h0014, 32'hffff, 32'd0, "dropped samples");

        // a hold that never left the partition without a credit tested nothing
        if (hold > 200 && out_of_credit == 0)
            fail($sformatf("the partition never ran out of credit in the hold of %0d cycles", hold));

        pattern = dense ? "dense" : bound ? $sformatf("bound%0d", spread_step) : $sformatf("step%0d", spread_step);
        $display("FIGURE taps %0d sample_step %0d pulse7 %s hold %0d offset %0d overruns %0d out of credit %0d cycles %0d",
                 DOPPLER_TAPS, sample_step, pattern, hold, offset, overruns, out_of_credit, cycle);
        if (errors + u_host.errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
