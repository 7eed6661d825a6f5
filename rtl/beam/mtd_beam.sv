module mtd_beam #(
    parameter int DOPPLER_TAPS = 1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    input  logic [1:0]  smp_tag,
    input  logic [31:0] smp_data,

    output logic        det_valid,
    output logic [19:0] det_data,
    input  logic        det_credit,

    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    input  logic        bist_start,
    output logic        bist_done,
    output logic        bist_fail,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    // scan chains are stitched by the flow
    assign scan_out = 4'd0;

    // bist start at the edge, which also clears the run bit and flushes the datapath
    logic bist_start_q;
    logic abort;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_start_q <= 1'b0;
        end else begin
            bist_start_q <= bist_start;
        end
    end

    assign abort = bist_start_q;

    // memory bist
    logic        hold;
    logic        bist_running;
    logic        sequence_done;
    logic        op_clear;
    logic        op_en;
    logic        op_valid;
    logic        op_write;
    logic [9:0]  op_addr;
    logic        op_value;
    logic        op_checker;
    logic        op_last;
    logic [3:0]  port_fail;
    logic [2:0]  map_index;
    logic [127:0] map_words;

    bist_sequencer #(
        .ADDR_WIDTH (10)
    ) u_bist_sequencer (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (bist_start_q),
        .hold       (hold),
        .running    (bist_running),
        .done       (sequence_done),
        .op_clear   (op_clear),
        .op_en      (op_en),
        .op_valid   (op_valid),
        .op_write   (op_write),
        .op_addr    (op_addr),
        .op_value   (op_value),
        .op_checker (op_checker),
        .op_last    (op_last)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
        end else begin
            bist_done <= sequence_done;
            bist_fail <= sequence_done && |port_fail;
        end
    end

    // pulse stores, store A pulses 0..3, store B pulses 4..7
    logic        store_a_valid;
    logic        store_a_write;
    logic [9:0]  store_a_address;
    logic        store_b_valid;
    logic        store_b_write;
    logic [9:0]  store_b_address;
    logic [63:0] store_data;
    logic [63:0] store_mask;
    logic [63:0] store_a_rd_data;
    logic [63:0] store_b_rd_data;

    logic        store_a_bist_en;
    logic        store_a_bist_men;
    logic        store_a_bist_wen;
    logic        store_a_bist_ren;
    logic [9:0]  store_a_bist_addr;
    logic [63:0] store_a_bist_data;
    logic [63:0] store_a_bist_mask;

    logic        store_b_bist_en;
    logic        store_b_bist_men;
    logic        store_b_bist_wen;
    logic        store_b_bist_ren;
    logic [9:0]  store_b_bist_addr;
    logic [63:0] store_b_bist_data;
    logic [63:0] store_b_bist_mask;

    sram_1024x64 u_store_a (
        .clk       (clk),
        .rst_n     (rst_n),
        .hold      (hold),
        .req_valid (store_a_valid),
        .req_write (store_a_write),
        .req_addr  (store_a_address),
        .req_data  (store_data),
        .req_mask  (store_mask),
        .rd_data   (store_a_rd_data),
        .bist_en   (store_a_bist_en),
        .bist_men  (store_a_bist_men),
        .bist_wen  (store_a_bist_wen),
        .bist_ren  (store_a_bist_ren),
        .bist_addr (store_a_bist_addr),
        .bist_data (store_a_bist_data),
        .bist_mask (store_a_bist_mask)
    );

    sram_1024x64 u_store_b (
        .clk       (clk),
        .rst_n     (rst_n),
        .hold      (hold),
        .req_valid (store_b_valid),
        .req_write (store_b_write),
        .req_addr  (store_b_address),
        .req_data  (store_data),
        .req_mask  (store_mask),
        .rd_data   (store_b_rd_data),
        .bist_en   (store_b_bist_en),
        .bist_men  (store_b_bist_men),
        .bist_wen  (store_b_bist_wen),
        .bist_ren  (store_b_bist_ren),
        .bist_addr (store_b_bist_addr),
        .bist_data (store_b_bist_data),
        .bist_mask (store_b_bist_mask)
    );

    bist_port #(
        .ADDR_WIDTH (10),
        .DATA_WIDTH (64)
    ) u_bist_store_a (
        .clk        (clk),
        .rst_n      (rst_n),
        .op_clear   (op_clear),
        .op_run     (bist_running),
        .op_en      (op_en),
        .op_valid   (op_valid),
        .op_write   (op_write),
        .op_addr    (op_addr),
        .op_value   (op_value),
        .op_checker (op_checker),
        .op_last    (op_last),
        .bist_en    (store_a_bist_en),
        .bist_men   (store_a_bist_men),
        .bist_wen   (store_a_bist_wen),
        .bist_ren   (store_a_bist_ren),
        .bist_addr  (store_a_bist_addr),
        .bist_data  (store_a_bist_data),
        .bist_mask  (store_a_bist_mask),
        .rd_data    (store_a_rd_data),
        .done       (),
        .fail       (port_fail[0]),
        .map_index  (map_index),
        .map_word   (map_words[31:0])
    );

    bist_port #(
        .ADDR_WIDTH (10),
        .DATA_WIDTH (64)
    ) u_bist_store_b (
        .clk        (clk),
        .rst_n      (rst_n),
        .op_clear   (op_clear),
        .op_run     (bist_running),
        .op_en      (op_en),
        .op_valid   (op_valid),
        .op_write   (op_write),
        .op_addr    (op_addr),
        .op_value   (op_value),
        .op_checker (op_checker),
        .op_last    (op_last),
        .bist_en    (store_b_bist_en),
        .bist_men   (store_b_bist_men),
        .bist_wen   (store_b_bist_wen),
        .bist_ren   (store_b_bist_ren),
        .bist_addr  (store_b_bist_addr),
        .bist_data  (store_b_bist_data),
        .bist_mask  (store_b_bist_mask),
        .rd_data    (store_b_rd_data),
        .done       (),
        .fail       (port_fail[1]),
        .map_index  (map_index),
        .map_word   (map_words[63:32])
    );

    // weights
    logic        weight_valid;
    logic        weight_write;
    logic [7:0]  weight_address;
    logic [31:0] weight_data;
    logic [31:0] weight_rd_data;

    logic        weight_bist_en;
    logic        weight_bist_men;
    logic        weight_bist_wen;
    logic        weight_bist_ren;
    logic [7:0]  weight_bist_addr;
    logic [31:0] weight_bist_data;
    logic [31:0] weight_bist_mask;

    sram_256x32 u_weights (
        .clk       (clk),
        .rst_n     (rst_n),
        .hold      (hold),
        .req_valid (weight_valid),
        .req_write (weight_write),
        .req_addr  (weight_address),
        .req_data  (weight_data),
        .req_mask  ({32{1'b1}}),
        .rd_data   (weight_rd_data),
        .bist_en   (weight_bist_en),
        .bist_men  (weight_bist_men),
        .bist_wen  (weight_bist_wen),
        .bist_ren  (weight_bist_ren),
        .bist_addr (weight_bist_addr),
        .bist_data (weight_bist_data),
        .bist_mask (weight_bist_mask)
    );

    bist_port #(
        .ADDR_WIDTH     (8),
        .DATA_WIDTH     (32),
        .SEQUENCE_WIDTH (10)
    ) u_bist_weights (
        .clk        (clk),
        .rst_n      (rst_n),
        .op_clear   (op_clear),
        .op_run     (bist_running),
        .op_en      (op_en),
        .op_valid   (op_valid),
        .op_write   (op_write),
        .op_addr    (op_addr),
        .op_value   (op_value),
        .op_checker (op_checker),
        .op_last    (op_last),
        .bist_en    (weight_bist_en),
        .bist_men   (weight_bist_men),
        .bist_wen   (weight_bist_wen),
        .bist_ren   (weight_bist_ren),
        .bist_addr  (weight_bist_addr),
        .bist_data  (weight_bist_data),
        .bist_mask  (weight_bist_mask),
        .rd_data    (weight_rd_data),
        .done       (),
        .fail       (port_fail[2]),
        .map_index  (map_index),
        .map_word   (map_words[95:64])
    );

    // cfar window
    logic        window_valid;
    logic        window_write;
    logic [5:0]  window_address;
    logic [63:0] window_data;
    logic [63:0] window_mask;
    logic [63:0] window_rd_data;

    logic        window_bist_en;
    logic        window_bist_men;
    logic        window_bist_wen;
    logic        window_bist_ren;
    logic [5:0]  window_bist_addr;
    logic [63:0] window_bist_data;
    logic [63:0] window_bist_mask;

    sram_64x64 u_window (
        .clk       (clk),
        .rst_n     (rst_n),
        .hold      (hold),
        .req_valid (window_valid),
        .req_write (window_write),
        .req_addr  (window_address),
        .req_data  (window_data),
        .req_mask  (window_mask),
        .rd_data   (window_rd_data),
        .bist_en   (window_bist_en),
        .bist_men  (window_bist_men),
        .bist_wen  (window_bist_wen),
        .bist_ren  (window_bist_ren),
        .bist_addr (window_bist_addr),
        .bist_data (window_bist_data),
        .bist_mask (window_bist_mask)
    );

    bist_port #(
        .ADDR_WIDTH     (6),
        .DATA_WIDTH     (64),
        .SEQUENCE_WIDTH (10)
    ) u_bist_window (
        .clk        (clk),
        .rst_n      (rst_n),
        .op_clear   (op_clear),
        .op_run     (bist_running),
        .op_en      (op_en),
        .op_valid   (op_valid),
        .op_write   (op_write),
        .op_addr    (op_addr),
        .op_value   (op_value),
        .op_checker (op_checker),
        .op_last    (op_last),
        .bist_en    (window_bist_en),
        .bist_men   (window_bist_men),
        .bist_wen   (window_bist_wen),
        .bist_ren   (window_bist_ren),
        .bist_addr  (window_bist_addr),
        .bist_data  (window_bist_data),
        .bist_mask  (window_bist_mask),
        .rd_data    (window_rd_data),
        .done       (),
        .fail       (port_fail[3]),
        .map_index  (map_index),
        .map_word   (map_words[127:96])
    );

    // register ring
    logic [15:0] decode_addr;
    logic        decode_mapped;
    logic        decode_memory;
    logic        core_req;
    logic        core_write;
    logic [15:0] core_addr;
    logic [31:0] core_wdata;
    logic        core_pending;
    logic        core_rsp_valid;
    logic [31:0] core_rdata;
    logic        core_ready;
    logic        core_bist;
    logic        reg_valid;
    logic        reg_write;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_done;
    logic [31:0] reg_rdata;

    ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .in_valid       (ring_in_valid),
        .in_data        (ring_in_data),
        .out_valid      (ring_out_valid),
        .out_data       (ring_out_data),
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

    ring_bridge u_ring_bridge (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .clk            (clk),
        .rst_n          (rst_n),
        .core_req       (core_req),
        .core_write     (core_write),
        .core_addr      (core_addr),
        .core_wdata     (core_wdata),
        .core_pending   (core_pending),
        .core_rsp_valid (core_rsp_valid),
        .core_rdata     (core_rdata),
        .core_ready     (core_ready),
        .core_bist      (core_bist),
        .bist_hold      (hold),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_done       (reg_done),
        .reg_rdata      (reg_rdata)
    );

    // registers
    logic        run;
    logic [31:0] thresholds;
    logic [39:0] intervals;
    logic        in_dwell;
    logic [1:0]  receive_burst;
    logic        tag_error_event;
    logic        dropped_event;
    logic        overrun_event;
    logic        ring_weight_valid;
    logic        ring_weight_write;
    logic [7:0]  ring_weight_address;
    logic [31:0] ring_weight_data;

    beam_registers u_registers (
        .clk             (clk),
        .rst_n           (rst_n),
        .reg_valid       (reg_valid),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_done        (reg_done),
        .reg_rdata       (reg_rdata),
        .decode_addr     (decode_addr),
        .decode_mapped   (decode_mapped),
        .decode_memory   (decode_memory),
        .bist_start      (bist_start_q),
        .bist_running    (bist_running),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .run             (run),
        .thresholds      (thresholds),
        .intervals       (intervals),
        .in_dwell        (in_dwell),
        .receive_burst   (receive_burst),
        .tag_error_event (tag_error_event),
        .dropped_event   (dropped_event),
        .overrun_event   (overrun_event),
        .weight_valid    (ring_weight_valid),
        .weight_write    (ring_weight_write),
        .weight_address  (ring_weight_address),
        .weight_data     (ring_weight_data),
        .weight_rd_data  (weight_rd_data),
        .map_index       (map_index),
        .map_words       (map_words)
    );

    // samples
    logic        write_valid;
    logic        write_store;
    logic [9:0]  write_address;
    logic [63:0] write_data;
    logic        burst_ready;
    logic [1:0]  ready_burst;
    logic        ready_dwell;
    logic [8:0]  ready_pairs;
    logic [8:0]  valid_pairs;

    sample_input u_sample_input (
        .clk             (clk),
        .rst_n           (rst_n),
        .smp_tag         (smp_tag),
        .smp_data        (smp_data),
        .run             (run),
        .hold            (hold),
        .abort           (abort),
        .write_valid     (write_valid),
        .write_store     (write_store),
        .write_address   (write_address),
        .write_data      (write_data),
        .burst_ready     (burst_ready),
        .ready_burst     (ready_burst),
        .ready_dwell     (ready_dwell),
        .ready_pairs     (ready_pairs),
        .valid_pairs     (valid_pairs),
        .in_dwell        (in_dwell),
        .burst           (receive_burst),
        .tag_error_event (tag_error_event),
        .dropped_event   (dropped_event)
    );

    logic        read_valid;
    logic        read_store;
    logic [9:0]  read_address;
    logic        engine_active;
    logic        engine_pending;
    logic [7:0]  engine_pair;

    pulse_store u_pulse_store (
        .clk             (clk),
        .rst_n           (rst_n),
        .write_valid     (write_valid),
        .write_store     (write_store),
        .write_address   (write_address),
        .write_data      (write_data),
        .read_valid      (read_valid),
        .read_store      (read_store),
        .read_address    (read_address),
        .engine_active   (engine_active),
        .engine_pending  (engine_pending),
        .engine_pair     (engine_pair),
        .overrun_event   (overrun_event),
        .store_a_valid   (store_a_valid),
        .store_a_write   (store_a_write),
        .store_a_address (store_a_address),
        .store_b_valid   (store_b_valid),
        .store_b_write   (store_b_write),
        .store_b_address (store_b_address),
        .store_data      (store_data),
        .store_mask      (store_mask)
    );

    // doppler bank
    logic         level_valid;
    logic [5:0]   level_cell;
    logic [2:0]   level_filter;
    logic [7:0]   level_value;
    logic         pair_valid;
    logic         pair_ready;
    logic [7:0]   pair_index;
    logic [1:0]   pair_burst;
    logic         pair_dwell;
    logic         pair_void;
    logic         pair_release;

    doppler_engine #(
        .DOPPLER_TAPS (DOPPLER_TAPS)
    ) u_doppler (
        .clk                 (clk),
        .rst_n               (rst_n),
        .abort               (abort),
        .burst_ready         (burst_ready),
        .ready_burst         (ready_burst),
        .ready_dwell         (ready_dwell),
        .ready_pairs         (ready_pairs),
        .valid_pairs         (valid_pairs),
        .store_write_valid   (write_valid),
        .store_write_store   (write_store),
        .store_read_valid    (read_valid),
        .store_read_store    (read_store),
        .store_read_address  (read_address),
        .store_a_data        (store_a_rd_data),
        .store_b_data        (store_b_rd_data),
        .engine_active       (engine_active),
        .engine_pending      (engine_pending),
        .engine_pair         (engine_pair),
        .ring_weight_valid   (ring_weight_valid),
        .ring_weight_write   (ring_weight_write),
        .ring_weight_address (ring_weight_address),
        .ring_weight_data    (ring_weight_data),
        .weight_valid        (weight_valid),
        .weight_write        (weight_write),
        .weight_address      (weight_address),
        .weight_data         (weight_data),
        .weight_rd_data      (weight_rd_data),
        .level_valid         (level_valid),
        .level_cell          (level_cell),
        .level_filter        (level_filter),
        .level_value         (level_value),
        .pair_valid          (pair_valid),
        .pair_ready          (pair_ready),
        .pair_index          (pair_index),
        .pair_burst          (pair_burst),
        .pair_dwell          (pair_dwell),
        .pair_void           (pair_void),
        .pair_release        (pair_release)
    );

    // cfar and detection link
    logic        record_space;
    logic        record_valid;
    logic [19:0] record_data;

    cfar u_cfar (
        .clk            (clk),
        .rst_n          (rst_n),
        .abort          (abort),
        .level_valid    (level_valid),
        .level_cell     (level_cell),
        .level_filter   (level_filter),
        .level_value    (level_value),
        .pair_valid     (pair_valid),
        .pair_ready     (pair_ready),
        .pair_index     (pair_index),
        .pair_burst     (pair_burst),
        .pair_dwell     (pair_dwell),
        .pair_void      (pair_void),
        .pair_release   (pair_release),
        .thresholds     (thresholds),
        .intervals      (intervals),
        .window_valid   (window_valid),
        .window_write   (window_write),
        .window_address (window_address),
        .window_data    (window_data),
        .window_mask    (window_mask),
        .window_rd_data (window_rd_data),
        .record_space   (record_space),
        .record_valid   (record_valid),
        .record_data    (record_data)
    );

    detection_tx u_detection_tx (
        .clk          (clk),
        .rst_n        (rst_n),
        .abort        (abort),
        .record_valid (record_valid),
        .record_data  (record_data),
        .record_space (record_space),
        .det_valid    (det_valid),
        .det_data     (det_data),
        .det_credit   (det_credit)
    );

endmodule
