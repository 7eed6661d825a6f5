`timescale 1ns/1ps

module reset_xcheck_tb;

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic [71:0] wx_in = '0;
    logic [71:0] wx_out;
    logic        plot_valid;
    logic [63:0] plot_data;
    logic        ring_out_valid;
    logic [7:0]  ring_out_data;
    logic [19:0] scan_out;
    int          checked = 0;
    int          failed = 0;

    always #5 clk = ~clk;
    always #20 ring_clk = ~ring_clk;

    yuhina_mtd dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .beam0_tag      (2'd0),
        .beam0_data     (32'd0),
        .beam1_tag      (2'd0),
        .beam1_data     (32'd0),
        .beam2_tag      (2'd0),
        .beam2_data     (32'd0),
        .beam3_tag      (2'd0),
        .beam3_data     (32'd0),
        .wx_in          (wx_in),
        .wx_out         (wx_out),
        .plot_valid     (plot_valid),
        .plot_ready     (1'b1),
        .plot_data      (plot_data),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (20'd0),
        .scan_out       (scan_out)
    );

    task automatic expect_known(input string name, input logic [63:0] value);
        checked++;
        if ($isunknown(value)) begin
            failed++;
            $display("unknown after reset: %s = %b", name, value);
        end
    endtask

    task automatic check_controls(input string phase);
        $display("checking control outputs %s", phase);
        expect_known("plot_valid", plot_valid);
        expect_known("ring_out_valid", ring_out_valid);
        expect_known("scan_out", scan_out);
        expect_known("u_beam0.det_valid", dut.u_beam0.det_valid);
        expect_known("u_beam1.det_valid", dut.u_beam1.det_valid);
        expect_known("u_beam2.det_valid", dut.u_beam2.det_valid);
        expect_known("u_beam3.det_valid", dut.u_beam3.det_valid);
        expect_known("u_beam0.ring_out_valid", dut.u_beam0.ring_out_valid);
        expect_known("u_beam1.ring_out_valid", dut.u_beam1.ring_out_valid);
        expect_known("u_beam2.ring_out_valid", dut.u_beam2.ring_out_valid);
        expect_known("u_beam3.ring_out_valid", dut.u_beam3.ring_out_valid);
        expect_known("u_beam0.bist_done", dut.u_beam0.bist_done);
        expect_known("u_beam1.bist_done", dut.u_beam1.bist_done);
        expect_known("u_beam2.bist_done", dut.u_beam2.bist_done);
        expect_known("u_beam3.bist_done", dut.u_beam3.bist_done);
        expect_known("u_beam0.bist_fail", dut.u_beam0.bist_fail);
        expect_known("u_beam1.bist_fail", dut.u_beam1.bist_fail);
        expect_known("u_beam2.bist_fail", dut.u_beam2.bist_fail);
        expect_known("u_beam3.bist_fail", dut.u_beam3.bist_fail);
        expect_known("u_beam0.det_credit", dut.u_beam0.det_credit);
        expect_known("u_beam1.det_credit", dut.u_beam1.det_credit);
        expect_known("u_beam2.det_credit", dut.u_beam2.det_credit);
        expect_known("u_beam3.det_credit", dut.u_beam3.det_credit);
        expect_known("u_beam0.bist_start", dut.u_beam0.bist_start);
        expect_known("u_beam1.bist_start", dut.u_beam1.bist_start);
        expect_known("u_beam2.bist_start", dut.u_beam2.bist_start);
        expect_known("u_beam3.bist_start", dut.u_beam3.bist_start);
    endtask

    // request and bist enables of all 20 memories
    task automatic check_macros();
        int macros = 0;
        $display("checking macro control pins");
`define MACRO_PINS(path) \
        expect_known(`"path.men_q`", path.men_q); \
        expect_known(`"path.bist_en`", path.bist_en); \
        expect_known(`"path.bist_men`", path.bist_men); \
        macros++;
        `MACRO_PINS(dut.u_beam0.u_store_a)
        `MACRO_PINS(dut.u_beam0.u_store_b)
        `MACRO_PINS(dut.u_beam0.u_weights)
        `MACRO_PINS(dut.u_beam0.u_window)
        `MACRO_PINS(dut.u_beam1.u_store_a)
        `MACRO_PINS(dut.u_beam1.u_store_b)
        `MACRO_PINS(dut.u_beam1.u_weights)
        `MACRO_PINS(dut.u_beam1.u_window)
        `MACRO_PINS(dut.u_beam2.u_store_a)
        `MACRO_PINS(dut.u_beam2.u_store_b)
        `MACRO_PINS(dut.u_beam2.u_weights)
        `MACRO_PINS(dut.u_beam2.u_window)
        `MACRO_PINS(dut.u_beam3.u_store_a)
        `MACRO_PINS(dut.u_beam3.u_store_b)
        `MACRO_PINS(dut.u_beam3.u_weights)
        `MACRO_PINS(dut.u_beam3.u_window)
        `MACRO_PINS(dut.u_bank0)
        `MACRO_PINS(dut.u_bank1)
        `MACRO_PINS(dut.u_bank2)
        `MACRO_PINS(dut.u_bank3)
`undef MACRO_PINS
        if (macros != 20) begin
            failed++;
            $display("expected 20 macros, checked %0d", macros);
        end
    endtask

    initial begin
        if ($test$plusargs("skip_reset")) begin
            rst_n = 1'bx;
            ring_rst_n = 1'bx;
        end

        repeat (2) @(posedge ring_clk);
        repeat (20) @(posedge clk);
        check_controls("in reset");

        if (!$test$plusargs("skip_reset")) begin
            rst_n = 1'b1;
            ring_rst_n = 1'b1;
        end

        repeat (5) @(posedge ring_clk);
        repeat (50) @(posedge clk);
        check_controls("after reset");
        check_macros();

        $display("reset_xcheck: %0d passed, %0d failed", checked - failed, failed);
        $finish;
    end

endmodule
