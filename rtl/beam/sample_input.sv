module sample_input (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [1:0]  smp_tag,
    input  logic [31:0] smp_data,

    input  logic        run,
    input  logic        hold,
    input  logic        abort,

    output logic        write_valid,
    output logic        write_store,
    output logic [9:0]  write_address,
    output logic [63:0] write_data,

    output logic        burst_ready,
    output logic [1:0]  ready_burst,
    output logic        ready_dwell,
    output logic [8:0]  ready_pairs,
    output logic [8:0]  valid_pairs,

    output logic        in_dwell,
    output logic [1:0]  burst,
    output logic        tag_error_event,
    output logic        dropped_event
);

    logic [1:0]  tag_q;
    logic [31:0] data_q;

    // edge registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_q <= 2'd0;
        end else begin
            tag_q <= smp_tag;
        end
    end

    always_ff @(posedge clk) begin
        data_q <= smp_data;
    end

    // position in the dwell: burst, pulse, range cell
    logic [13:0] position;
    logic [2:0]  pulse;
    logic [8:0]  range_cell;
    logic [1:0]  expected_tag;
    logic        dwell_seen;
    logic        dwell;
    logic        pulse7_open;

    assign pulse = position[11:9];
    assign range_cell = position[8:0];
    assign burst = position[13:12];
    assign expected_tag = (position[11:0] == 12'd0) ? 2'd2 : 2'd1;

    logic start;
    logic accept;
    logic mismatch;
    logic leave;

    always_comb begin
        start = 1'b0;
        accept = 1'b0;
        mismatch = 1'b0;
        if (tag_q != 2'd0 && run && !hold && !abort) begin
            if (!in_dwell) begin
                start = (tag_q == 2'd3);
            end else if (tag_q == expected_tag) begin
                accept = 1'b1;
            end else begin
                mismatch = 1'b1;
            end
        end
    end

    // a dwell also ends when the run bit is cleared under it
    assign leave = in_dwell && (mismatch || !run);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_dwell <= 1'b0;
            position <= '0;
            dwell_seen <= 1'b0;
            dwell <= 1'b0;
        end else if (abort) begin
            in_dwell <= 1'b0;
        end else if (start) begin
            in_dwell <= 1'b1;
            position <= 14'd1;
            dwell_seen <= 1'b1;
            dwell <= dwell_seen ? !dwell : 1'b0;
        end else if (accept) begin
            // the last sample keeps its position, so that the status shows burst 3
            if (position == 14'h3fff) begin
                in_dwell <= 1'b0;
            end else begin
                position <= position + 14'd1;
            end
        end else if (leave) begin
            in_dwell <= 1'b0;
        end
    end

    // store write, one word for the two cells of a pair: cell 2m is kept in the low half until
    // cell 2m+1 arrives, so a pulse at one sample a cycle takes the store's port in every other
    // cycle and leaves the others to the doppler engine
    logic pair_complete;

    assign pair_complete = accept && range_cell[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= pair_complete;
        end
    end

    // the write fields are read only with write_valid; the low half of the next pair is loaded
    // at the earliest in the cycle of the write, and the store's request flops take the old word
    always_ff @(posedge clk) begin
        if (start || (accept && !range_cell[0])) begin
            write_data[31:0] <= data_q;
        end
        if (pair_complete) begin
            write_data[63:32] <= data_q;
            write_store <= pulse[2];
            write_address <= {pulse[1:0], range_cell[8:1]};
        end
    end

    // pulse 7 progress for the doppler engine
    logic pulse7_pair;
    logic pulse7_last;

    assign pulse7_pair = accept && pulse == 3'd7 && range_cell[0];
    assign pulse7_last = pulse7_pair && range_cell[8:1] == 8'd255;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_ready <= 1'b0;
            ready_burst <= 2'd0;
            ready_dwell <= 1'b0;
            ready_pairs <= 9'd256;
            valid_pairs <= 9'd256;
            pulse7_open <= 1'b0;
        end else begin
            burst_ready <= pulse7_pair && range_cell[8:1] == 8'd0;
            if (abort) begin
                ready_pairs <= 9'd256;
                valid_pairs <= 9'd256;
                pulse7_open <= 1'b0;
            end else if (pulse7_pair) begin
                ready_pairs <= {1'b0, range_cell[8:1]} + 9'd1;
                if (range_cell[8:1] == 8'd0) begin
                    ready_burst <= burst;
                    ready_dwell <= dwell;
                    valid_pairs <= 9'd256;
                end
                pulse7_open <= !pulse7_last;
            end else if (leave && pulse7_open) begin
                // the engine has started this burst, so it is completed from the
                // pairs that were stored and the rest counts as outside the range
                valid_pairs <= ready_pairs;
                ready_pairs <= 9'd256;
                pulse7_open <= 1'b0;
            end
        end
    end

    // error events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_error_event <= 1'b0;
            dropped_event <= 1'b0;
        end else begin
            tag_error_event <= mismatch;
            dropped_event <= tag_q != 2'd0 && !start && !accept && !mismatch;
        end
    end

endmodule
