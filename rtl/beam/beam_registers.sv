module beam_registers (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         reg_valid,
    input  logic         reg_write,
    input  logic [15:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_done,
    output logic [31:0]  reg_rdata,

    input  logic [15:0]  decode_addr,
    output logic         decode_mapped,
    output logic         decode_memory,

    input  logic         bist_start,
    input  logic         bist_running,
    input  logic         bist_done,
    input  logic         bist_fail,

    output logic         run,
    output logic [31:0]  thresholds,
    output logic [39:0]  intervals,

    input  logic         in_dwell,
    input  logic [1:0]   receive_burst,
    input  logic         tag_error_event,
    input  logic         dropped_event,
    input  logic         overrun_event,

    output logic         weight_valid,
    output logic         weight_write,
    output logic [7:0]   weight_address,
    output logic [31:0]  weight_data,
    input  logic [31:0]  weight_rd_data,

    output logic [2:0]   map_index,
    input  logic [127:0] map_words
);

    // ring-domain decode, combinational for the node
    always_comb begin
        decode_memory = decode_addr[15:8] == 8'h01;
        decode_mapped = decode_memory
                        || decode_addr == 16'h0000
                        || (decode_addr >= 16'h0010 && decode_addr <= 16'h0015)
                        || (decode_addr >= 16'h0020 && decode_addr <= 16'h0027)
                        || (decode_addr[15:5] == 11'h002 && decode_addr[2:0] <= 3'd4);
    end

    // request decode in the clk domain
    logic       busy;
    logic [1:0] wait_count;
    logic       wait_weight;
    logic [1:0] map_macro;
    logic accept;
    logic select_control;
    logic select_status;
    logic select_sticky;
    logic select_tag_errors;
    logic select_dropped;
    logic select_overruns;
    logic select_threshold;
    logic select_interval;
    logic select_map;
    logic select_weight;

    assign accept = reg_valid && !busy && !reg_done;
    assign select_control = reg_addr == 16'h0010;
    assign select_status = reg_addr == 16'h0011;
    assign select_sticky = reg_addr == 16'h0012;
    assign select_tag_errors = reg_addr == 16'h0013;
    assign select_dropped = reg_addr == 16'h0014;
    assign select_overruns = reg_addr == 16'h0015;
    assign select_threshold = reg_addr[15:2] == 14'h0008;
    assign select_interval = reg_addr[15:2] == 14'h0009;
    assign select_map = reg_addr[15:5] == 11'h002 && reg_addr[2:0] <= 3'd4;
    assign select_weight = reg_addr[15:8] == 8'h01;

    logic write_control;
    logic write_sticky;
    logic write_threshold;
    logic write_interval;

    assign write_control = accept && reg_write && select_control;
    assign write_sticky = accept && reg_write && select_sticky;
    assign write_threshold = accept && reg_write && select_threshold;
    assign write_interval = accept && reg_write && select_interval;

    // control, cleared when bist starts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
        end else if (bist_start) begin
            run <= 1'b0;
        end else if (write_control) begin
            run <= reg_wdata[0];
        end
    end

    // thresholds and intervals, clamped to 64..512
    logic [9:0] clamped_interval;

    assign clamped_interval = (reg_wdata[9:0] < 10'd64) ? 10'd64 : (reg_wdata[9:0] > 10'd512) ? 10'd512 : reg_wdata[9:0];

    // one register per prf, each with its own write enable
    for (genvar k = 0; k < 4; k++) begin : gen_prf
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                thresholds[8*k +: 8] <= 8'd24;
                intervals[10*k +: 10] <= 10'd512;
            end else begin
                if (write_threshold && reg_addr[1:0] == 2'(k)) begin
                    thresholds[8*k +: 8] <= reg_wdata[7:0];
                end
                if (write_interval && reg_addr[1:0] == 2'(k)) begin
                    intervals[10*k +: 10] <= clamped_interval;
                end
            end
        end
    end

    // sticky errors and counters
    logic        sticky_overrun;
    logic        sticky_tag_error;
    logic [15:0] tag_errors;
    logic [15:0] dropped;
    logic [15:0] overruns;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky_overrun <= 1'b0;
            sticky_tag_error <= 1'b0;
        end else begin
            if (overrun_event) begin
                sticky_overrun <= 1'b1;
            end else if (write_sticky && reg_wdata[0]) begin
                sticky_overrun <= 1'b0;
            end
            if (tag_error_event) begin
                sticky_tag_error <= 1'b1;
            end else if (write_sticky && reg_wdata[1]) begin
                sticky_tag_error <= 1'b0;
            end
        end
    end

    event_counter u_tag_errors (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (accept && reg_write && select_tag_errors),
        .event_pulse (tag_error_event),
        .count (tag_errors)
    );

    event_counter u_dropped (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (accept && reg_write && select_dropped),
        .event_pulse (dropped_event),
        .count (dropped)
    );

    event_counter u_overruns (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (accept && reg_write && select_overruns),
        .event_pulse (overrun_event),
        .count (overruns)
    );

    // requests that wait: fail map words and weights
    logic answered;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            wait_count <= 2'd0;
            wait_weight <= 1'b0;
            map_index <= 3'd0;
            map_macro <= 2'd0;
            weight_valid <= 1'b0;
            weight_write <= 1'b0;
        end else begin
            weight_valid <= 1'b0;
            weight_write <= 1'b0;
            if (accept && !reg_write && select_map) begin
                busy <= 1'b1;
                wait_count <= 2'd1;
                wait_weight <= 1'b0;
                map_index <= reg_addr[2:0];
                map_macro <= reg_addr[4:3];
            end else if (accept && select_weight) begin
                weight_valid <= 1'b1;
                weight_write <= reg_write;
                if (!reg_write) begin
                    busy <= 1'b1;
                    wait_count <= 2'd3;
                    wait_weight <= 1'b1;
                end
            end else if (busy) begin
                wait_count <= wait_count - 2'd1;
                if (wait_count == 2'd0) begin
                    busy <= 1'b0;
                end
            end
        end
    end

    // the bridge holds the address and data until the request is answered
    assign weight_address = reg_addr[7:0];
    assign weight_data = reg_wdata;

    // answers
    logic [31:0] read_value;

    always_comb begin
        read_value = 32'd0;
        if (select_control) read_value = {31'd0, run};
        if (select_status) read_value = {25'd0, bist_running, bist_fail, bist_done, receive_burst, in_dwell, run};
        if (select_sticky) read_value = {30'd0, sticky_tag_error, sticky_overrun};
        if (select_tag_errors) read_value = {16'd0, tag_errors};
        if (select_dropped) read_value = {16'd0, dropped};
        if (select_overruns) read_value = {16'd0, overruns};
        if (select_threshold) read_value = {24'd0, thresholds[8*reg_addr[1:0] +: 8]};
        if (select_interval) read_value = {22'd0, intervals[10*reg_addr[1:0] +: 10]};
    end

    // the bridge takes the answer in the cycle of reg_done, so the data needs no register.
    // A waiting read is answered in its last wait cycle, before an engine read can
    // reload the weight capture register.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            answered <= 1'b0;
        end else begin
            answered <= accept && !(select_map && !reg_write) && !(select_weight && !reg_write);
        end
    end

    assign reg_done = answered || (busy && wait_count == 2'd0);

    always_comb begin
        if (busy) begin
            reg_rdata = wait_weight ? weight_rd_data : map_words[32*map_macro +: 32];
        end else if (reg_write) begin
            reg_rdata = 32'd0;
        end else begin
            reg_rdata = read_value;
        end
    end

endmodule
