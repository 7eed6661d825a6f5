module yuhina_mtd (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    input  logic [1:0]  beam0_tag,
    input  logic [31:0] beam0_data,
    input  logic [1:0]  beam1_tag,
    input  logic [31:0] beam1_data,
    input  logic [1:0]  beam2_tag,
    input  logic [31:0] beam2_data,
    input  logic [1:0]  beam3_tag,
    input  logic [31:0] beam3_data,

    input  logic [71:0] wx_in,
    output logic [71:0] wx_out,

    output logic        plot_valid,
    input  logic        plot_ready,
    output logic [63:0] plot_data,

    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [19:0] scan_in,
    output logic [19:0] scan_out
);

    logic top_rst_n;
    logic top_ring_rst_n;
    logic core_sync_rst_n;
    logic ring_sync_rst_n;
    logic [3:0] beam_rst_n;
    logic [3:0] beam_ring_rst_n;

    logic [3:0][1:0]  beam_tag;
    logic [3:0][31:0] beam_data;
    logic [3:0]       det_valid;
    logic [3:0][19:0] det_data;
    logic [3:0]       det_credit;
    logic [4:0]       hop_valid;
    logic [4:0][7:0]  hop_data;
    logic [3:0]       beam_bist_done;
    logic [3:0]       beam_bist_fail;
    logic [3:0]       beam_done_q;
    logic [3:0]       beam_fail_q;

    logic [3:0]       record_valid;
    logic [3:0][19:0] record;
    logic [3:0]       record_take;
    logic [3:0]       receiver_empty;

    logic             bank_hold;
    logic [3:0]       bank_valid;
    logic [3:0]       bank_write;
    logic [3:0][8:0]  bank_addr;
    logic [3:0][63:0] bank_data;
    logic [3:0][63:0] bank_mask;
    logic [3:0][63:0] bank_read;

    logic [3:0]       bist_en;
    logic [3:0]       bist_men;
    logic [3:0]       bist_wen;
    logic [3:0]       bist_ren;
    logic [3:0][8:0]  bist_addr;
    logic [3:0][63:0] bist_data;
    logic [3:0][63:0] bist_mask;
    logic [3:0]       port_done;
    logic [3:0]       port_fail;
    logic [2:0]       map_index;
    logic [3:0][31:0] map_word;

    logic       op_clear;
    logic       op_en;
    logic       op_valid;
    logic       op_write;
    logic [8:0] op_addr;
    logic       op_value;
    logic       op_checker;
    logic       op_last;
    logic       sequencer_running;
    logic       sequencer_done;
    logic       bist_start;
    logic       engine_start;
    logic       bist_busy;

    logic [31:0]      written;
    logic [15:0]      dwell_next;
    logic             open_valid;
    logic             open_half;
    logic             last_burst_valid;
    logic             last_burst_half;
    logic             link_error;
    logic [2:0]       dropped_records;

    logic [3:0][8:0]  prf_last;
    logic [12:0]      unfold_cells;
    logic [8:0]       velocity_bins;
    logic [2:0]       pass_bursts;
    logic             vote_all;
    logic             run_vote_all;
    logic [3:0][15:0] velocity_step;

    logic             read_valid;
    logic [3:0][8:0]  read_addr;
    logic             candidate_valid;
    logic [49:0]      candidate;
    logic             candidate_take;
    logic [1:0]       resolver_busy;
    logic             resolver_flush;
    logic [15:0]      pass_dwell;
    logic             closing_valid;
    logic [63:0]      closing;
    logic             closing_taken;
    logic             closing_full;
    logic             cap_event;
    logic             incomplete_event;
    logic             overrun_event;
    logic [3:0]       dropped_candidates;
    logic             resolved_valid;
    logic [63:0]      resolved_plot;
    logic             plot_taken;

    logic        core_req;
    logic        core_write;
    logic [15:0] core_addr;
    logic [31:0] core_wdata;
    logic        core_pending;
    logic        core_rsp_valid;
    logic [31:0] core_rdata;
    logic        core_ready;
    logic        core_bist;
    logic [15:0] decode_addr;
    logic        decode_mapped;
    logic        decode_memory;
    logic        reg_valid;
    logic        reg_write;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_done;
    logic [31:0] reg_rdata;

    // resets
    reset_sync u_core_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (core_sync_rst_n)
    );

    reset_sync u_ring_reset_sync (
        .clk        (ring_clk),
        .rst_n      (ring_rst_n),
        .test_mode  (test_mode),
        .sync_rst_n (ring_sync_rst_n)
    );

    reset_retime u_top_reset (
        .clk           (clk),
        .rst_n         (core_sync_rst_n),
        .test_mode     (test_mode),
        .retimed_rst_n (top_rst_n)
    );

    reset_retime u_top_ring_reset (
        .clk           (ring_clk),
        .rst_n         (ring_sync_rst_n),
        .test_mode     (test_mode),
        .retimed_rst_n (top_ring_rst_n)
    );

    for (genvar b = 0; b < 4; b++) begin : gen_beam_reset
        reset_retime u_reset (
            .clk           (clk),
            .rst_n         (core_sync_rst_n),
            .test_mode     (test_mode),
            .retimed_rst_n (beam_rst_n[b])
        );

        reset_retime u_ring_reset (
            .clk           (ring_clk),
            .rst_n         (ring_sync_rst_n),
            .test_mode     (test_mode),
            .retimed_rst_n (beam_ring_rst_n[b])
        );
    end

    // weather bus
    logic [71:0] wx_stage1;
    logic [71:0] wx_stage2;

    weather_stage u_wx_stage1 (
        .clk (clk),
        .d   (wx_in),
        .q   (wx_stage1)
    );

    weather_stage u_wx_stage2 (
        .clk (clk),
        .d   (wx_stage1),
        .q   (wx_stage2)
    );

    weather_stage u_wx_stage3 (
        .clk (clk),
        .d   (wx_stage2),
        .q   (wx_out)
    );

    // partitions
    assign beam_tag = {beam3_tag, beam2_tag, beam1_tag, beam0_tag};
    assign beam_data = {beam3_data, beam2_data, beam1_data, beam0_data};

    mtd_beam u_beam0 (
        .clk            (clk),
        .rst_n          (beam_rst_n[0]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (beam_ring_rst_n[0]),
        .smp_tag        (beam_tag[0]),
        .smp_data       (beam_data[0]),
        .det_valid      (det_valid[0]),
        .det_data       (det_data[0]),
        .det_credit     (det_credit[0]),
        .ring_in_valid  (hop_valid[0]),
        .ring_in_data   (hop_data[0]),
        .ring_out_valid (hop_valid[1]),
        .ring_out_data  (hop_data[1]),
        .bist_start     (bist_start),
        .bist_done      (beam_bist_done[0]),
        .bist_fail      (beam_bist_fail[0]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:0]),
        .scan_out       (scan_out[3:0])
    );

    mtd_beam u_beam1 (
        .clk            (clk),
        .rst_n          (beam_rst_n[1]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (beam_ring_rst_n[1]),
        .smp_tag        (beam_tag[1]),
        .smp_data       (beam_data[1]),
        .det_valid      (det_valid[1]),
        .det_data       (det_data[1]),
        .det_credit     (det_credit[1]),
        .ring_in_valid  (hop_valid[1]),
        .ring_in_data   (hop_data[1]),
        .ring_out_valid (hop_valid[2]),
        .ring_out_data  (hop_data[2]),
        .bist_start     (bist_start),
        .bist_done      (beam_bist_done[1]),
        .bist_fail      (beam_bist_fail[1]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4])
    );

    mtd_beam u_beam2 (
        .clk            (clk),
        .rst_n          (beam_rst_n[2]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (beam_ring_rst_n[2]),
        .smp_tag        (beam_tag[2]),
        .smp_data       (beam_data[2]),
        .det_valid      (det_valid[2]),
        .det_data       (det_data[2]),
        .det_credit     (det_credit[2]),
        .ring_in_valid  (hop_valid[2]),
        .ring_in_data   (hop_data[2]),
        .ring_out_valid (hop_valid[3]),
        .ring_out_data  (hop_data[3]),
        .bist_start     (bist_start),
        .bist_done      (beam_bist_done[2]),
        .bist_fail      (beam_bist_fail[2]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8])
    );

    mtd_beam u_beam3 (
        .clk            (clk),
        .rst_n          (beam_rst_n[3]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (beam_ring_rst_n[3]),
        .smp_tag        (beam_tag[3]),
        .smp_data       (beam_data[3]),
        .det_valid      (det_valid[3]),
        .det_data       (det_data[3]),
        .det_credit     (det_credit[3]),
        .ring_in_valid  (hop_valid[3]),
        .ring_in_data   (hop_data[3]),
        .ring_out_valid (hop_valid[4]),
        .ring_out_data  (hop_data[4]),
        .bist_start     (bist_start),
        .bist_done      (beam_bist_done[3]),
        .bist_fail      (beam_bist_fail[3]),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12])
    );

    assign ring_out_valid = hop_valid[4];
    assign ring_out_data = hop_data[4];

    // scan chains of the top are stitched by the flow
    assign scan_out[19:16] = 4'b0000;

    always_ff @(posedge clk or negedge top_rst_n) begin
        if (!top_rst_n) begin
            beam_done_q <= '0;
            beam_fail_q <= '0;
        end else begin
            beam_done_q <= beam_bist_done;
            beam_fail_q <= beam_bist_fail;
        end
    end

    // detection receivers
    for (genvar b = 0; b < 4; b++) begin : gen_receiver
        detection_rx u_receiver (
            .clk          (clk),
            .rst_n        (top_rst_n),
            .det_valid    (det_valid[b]),
            .det_data     (det_data[b]),
            .det_credit   (det_credit[b]),
            .record_valid (record_valid[b]),
            .record       (record[b]),
            .record_take  (record_take[b]),
            .empty        (receiver_empty[b])
        );
    end

    // records are refused from the partitions' start on, so that no dwell opens in the cycle before the engine starts
    assign bist_busy = bist_start || engine_start || sequencer_running;

    hit_bank_writer u_writer (
        .clk              (clk),
        .rst_n            (top_rst_n),
        .record_valid     (record_valid),
        .record           (record),
        .record_take      (record_take),
        .bist_start       (engine_start),
        .bist_busy        (bist_busy),
        .step             (read_valid),
        .read_addr        (read_addr),
        .bank_valid       (bank_valid),
        .bank_write       (bank_write),
        .bank_addr        (bank_addr),
        .bank_data        (bank_data),
        .bank_mask        (bank_mask),
        .written          (written),
        .dwell_next       (dwell_next),
        .open_valid       (open_valid),
        .open_half        (open_half),
        .last_burst_valid (last_burst_valid),
        .last_burst_half  (last_burst_half),
        .link_error       (link_error),
        .drop_count       (dropped_records)
    );

    sram_512x64 u_bank0 (
        .clk       (clk),
        .rst_n     (top_rst_n),
        .hold      (bank_hold),
        .req_valid (bank_valid[0]),
        .req_write (bank_write[0]),
        .req_addr  (bank_addr[0]),
        .req_data  (bank_data[0]),
        .req_mask  (bank_mask[0]),
        .rd_data   (bank_read[0]),
        .bist_en   (bist_en[0]),
        .bist_men  (bist_men[0]),
        .bist_wen  (bist_wen[0]),
        .bist_ren  (bist_ren[0]),
        .bist_addr (bist_addr[0]),
        .bist_data (bist_data[0]),
        .bist_mask (bist_mask[0])
    );

    sram_512x64 u_bank1 (
        .clk       (clk),
        .rst_n     (top_rst_n),
        .hold      (bank_hold),
        .req_valid (bank_valid[1]),
        .req_write (bank_write[1]),
        .req_addr  (bank_addr[1]),
        .req_data  (bank_data[1]),
        .req_mask  (bank_mask[1]),
        .rd_data   (bank_read[1]),
        .bist_en   (bist_en[1]),
        .bist_men  (bist_men[1]),
        .bist_wen  (bist_wen[1]),
        .bist_ren  (bist_ren[1]),
        .bist_addr (bist_addr[1]),
        .bist_data (bist_data[1]),
        .bist_mask (bist_mask[1])
    );

    sram_512x64 u_bank2 (
        .clk       (clk),
        .rst_n     (top_rst_n),
        .hold      (bank_hold),
        .req_valid (bank_valid[2]),
        .req_write (bank_write[2]),
        .req_addr  (bank_addr[2]),
        .req_data  (bank_data[2]),
        .req_mask  (bank_mask[2]),
        .rd_data   (bank_read[2]),
        .bist_en   (bist_en[2]),
        .bist_men  (bist_men[2]),
        .bist_wen  (bist_wen[2]),
        .bist_ren  (bist_ren[2]),
        .bist_addr (bist_addr[2]),
        .bist_data (bist_data[2]),
        .bist_mask (bist_mask[2])
    );

    sram_512x64 u_bank3 (
        .clk       (clk),
        .rst_n     (top_rst_n),
        .hold      (bank_hold),
        .req_valid (bank_valid[3]),
        .req_write (bank_write[3]),
        .req_addr  (bank_addr[3]),
        .req_data  (bank_data[3]),
        .req_mask  (bank_mask[3]),
        .rd_data   (bank_read[3]),
        .bist_en   (bist_en[3]),
        .bist_men  (bist_men[3]),
        .bist_wen  (bist_wen[3]),
        .bist_ren  (bist_ren[3]),
        .bist_addr (bist_addr[3]),
        .bist_data (bist_data[3]),
        .bist_mask (bist_mask[3])
    );

    // coincidence, velocity and plots
    coincidence_engine u_engine (
        .clk                (clk),
        .rst_n              (top_rst_n),
        .prf_last           (prf_last),
        .unfold_cells       (unfold_cells),
        .pass_bursts        (pass_bursts),
        .vote_all           (vote_all),
        .run_vote_all       (run_vote_all),
        .written            (written),
        .open_valid         (open_valid),
        .open_half          (open_half),
        .dwell_next         (dwell_next),
        .last_burst_valid   (last_burst_valid),
        .last_burst_half    (last_burst_half),
        .receivers_empty    (&receiver_empty),
        .records_waiting    (|record_valid),
        .bist_start         (engine_start),
        .read_valid         (read_valid),
        .read_addr          (read_addr),
        .read_data          (bank_read),
        .candidate_valid    (candidate_valid),
        .candidate          (candidate),
        .candidate_take     (candidate_take),
        .resolver_busy      (resolver_busy),
        .resolver_flush     (resolver_flush),
        .plot_sent          (plot_taken),
        .pass_dwell         (pass_dwell),
        .closing_valid      (closing_valid),
        .closing            (closing),
        .closing_taken      (closing_taken),
        .closing_full       (closing_full),
        .cap_event          (cap_event),
        .incomplete_event   (incomplete_event),
        .overrun_event      (overrun_event),
        .dropped_candidates (dropped_candidates)
    );

    velocity_resolver u_resolver (
        .clk             (clk),
        .rst_n           (top_rst_n),
        .velocity_bins   (velocity_bins),
        .velocity_step   (velocity_step),
        .dwell           (pass_dwell),
        .vote_all        (run_vote_all),
        .candidate_valid (candidate_valid),
        .candidate       (candidate),
        .candidate_take  (candidate_take),
        .flush           (resolver_flush),
        .busy            (resolver_busy),
        .plot_valid      (resolved_valid),
        .plot            (resolved_plot),
        .plot_taken      (plot_taken)
    );

    plot_output u_plot_output (
        .clk           (clk),
        .rst_n         (top_rst_n),
        .plot_in_valid (resolved_valid && !resolver_flush),
        .plot_in       (resolved_plot),
        .plot_in_taken (plot_taken),
        .closing_valid (closing_valid),
        .closing       (closing),
        .closing_taken (closing_taken),
        .closing_full  (closing_full),
        .plot_valid    (plot_valid),
        .plot_ready    (plot_ready),
        .plot_data     (plot_data)
    );

    // memory bist of the hit banks
    bist_sequencer #(
        .ADDR_WIDTH (9)
    ) u_bist_sequencer (
        .clk        (clk),
        .rst_n      (top_rst_n),
        .start      (engine_start),
        .hold       (bank_hold),
        .running    (sequencer_running),
        .done       (sequencer_done),
        .op_clear   (op_clear),
        .op_en      (op_en),
        .op_valid   (op_valid),
        .op_write   (op_write),
        .op_addr    (op_addr),
        .op_value   (op_value),
        .op_checker (op_checker),
        .op_last    (op_last)
    );

    for (genvar k = 0; k < 4; k++) begin : gen_bist_port
        bist_port #(
            .ADDR_WIDTH (9),
            .DATA_WIDTH (64)
        ) u_bist_port (
            .clk        (clk),
            .rst_n      (top_rst_n),
            .op_clear   (op_clear),
            .op_run     (sequencer_running),
            .op_en      (op_en),
            .op_valid   (op_valid),
            .op_write   (op_write),
            .op_addr    (op_addr),
            .op_value   (op_value),
            .op_checker (op_checker),
            .op_last    (op_last),
            .bist_en    (bist_en[k]),
            .bist_men   (bist_men[k]),
            .bist_wen   (bist_wen[k]),
            .bist_ren   (bist_ren[k]),
            .bist_addr  (bist_addr[k]),
            .bist_data  (bist_data[k]),
            .bist_mask  (bist_mask[k]),
            .rd_data    (bank_read[k]),
            .done       (port_done[k]),
            .fail       (port_fail[k]),
            .map_index  (map_index),
            .map_word   (map_word[k])
        );
    end

    // register ring node, bridge and registers of the top
    ring_node #(
        .EXECUTE_BROADCAST (1'b0)
    ) u_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (top_ring_rst_n),
        .in_valid       (ring_in_valid),
        .in_data        (ring_in_data),
        .out_valid      (hop_valid[0]),
        .out_data       (hop_data[0]),
        .decode_addr    (decode_addr),
        .decode_mapped  (decode_mapped),
        .decode_memory  (decode_memory),
        .core_req       (core_req),
        .core_write     (core_write),
        .core_addr      (core_addr),
        .core_wdata     (core_wdata),
        .core_pending   (core_pending),
        .core_rsp_valid (core_rsp_valid),
        .core_rdata     (core_rdata),
        .core_ready     (core_ready),
        .core_bist      (core_bist)
    );

    ring_bridge u_bridge (
        .ring_clk       (ring_clk),
        .ring_rst_n     (top_ring_rst_n),
        .clk            (clk),
        .rst_n          (top_rst_n),
        .core_req       (core_req),
        .core_write     (core_write),
        .core_addr      (core_addr),
        .core_wdata     (core_wdata),
        .core_pending   (core_pending),
        .core_rsp_valid (core_rsp_valid),
        .core_rdata     (core_rdata),
        .core_ready     (core_ready),
        .core_bist      (core_bist),
        .bist_hold      (bank_hold),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_done       (reg_done),
        .reg_rdata      (reg_rdata)
    );

    top_registers u_registers (
        .clk                (clk),
        .rst_n              (top_rst_n),
        .reg_valid          (reg_valid),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_done           (reg_done),
        .reg_rdata          (reg_rdata),
        .decode_addr        (decode_addr),
        .decode_mapped      (decode_mapped),
        .decode_memory      (decode_memory),
        .prf_last           (prf_last),
        .unfold_cells       (unfold_cells),
        .velocity_bins      (velocity_bins),
        .pass_bursts        (pass_bursts),
        .vote_all           (vote_all),
        .velocity_step      (velocity_step),
        .bist_start         (bist_start),
        .engine_start       (engine_start),
        .bist_done          ({beam_done_q, sequencer_done && (&port_done)}),
        .bist_fail          ({beam_fail_q, |port_fail}),
        .map_index          (map_index),
        .map_word           (map_word),
        .dwell_next         (dwell_next),
        .link_error         (link_error),
        .cap_event          (cap_event),
        .incomplete_event   (incomplete_event),
        .overrun_event      (overrun_event),
        .dropped_records    (dropped_records),
        .dropped_candidates (dropped_candidates)
    );

endmodule
