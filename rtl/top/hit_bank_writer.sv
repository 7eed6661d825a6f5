module hit_bank_writer (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [3:0]       record_valid,
    input  logic [3:0][19:0] record,
    output logic [3:0]       record_take,

    input  logic             bist_start,
    input  logic             bist_busy,

    input  logic             step,
    input  logic [3:0][8:0]  read_addr,

    output logic [3:0]       bank_valid,
    output logic [3:0]       bank_write,
    output logic [3:0][8:0]  bank_addr,
    output logic [3:0][63:0] bank_data,
    output logic [3:0][63:0] bank_mask,

    output logic [31:0]      written,
    output logic [15:0]      dwell_next,
    output logic             open_valid,
    output logic             open_half,
    output logic             last_burst_valid,
    output logic             last_burst_half,

    output logic             link_error,
    output logic [2:0]       drop_count
);

    logic        newest_valid;
    logic        newest_half;
    logic        newest_later;
    logic [3:0]  joined;
    logic [3:0]  joined_newest;
    logic [3:0]  beam_half;
    logic [3:0]  beam_dwell;

    logic [3:0]  first_cell;
    logic [3:0]  joins;
    logic [3:0]  opens;
    logic [3:0]  same_dwell;
    logic [3:0]  want;
    logic [3:0]  drop;
    logic [3:0]  record_half;
    logic [3:0]  record_dwell;
    logic [1:0]  burst [4];
    logic [8:0]  range_cell [4];
    logic [7:0]  hits [4];
    logic [15:0] bank_grant;
    logic [3:0]  granted;
    logic        opening;
    logic [3:0]  opener;
    logic        later_write;
    logic [31:0] written_bits;
    logic [31:0] written_clear;
    logic [31:0] written_set;
    logic        written_step;

    // record decode per beam
    for (genvar b = 0; b < 4; b++) begin : gen_decode
        assign record_dwell[b] = record[b][19];
        assign burst[b] = record[b][18:17];
        assign range_cell[b] = record[b][16:8];
        assign hits[b] = record[b][7:0];
    end

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            first_cell[b] = burst[b] == 2'd0 && range_cell[b] == 9'd0;
            joins[b] = first_cell[b] && newest_valid && !joined_newest[b] && !newest_later;
            opens[b] = first_cell[b] && !joins[b];
            same_dwell[b] = joined[b] && record_dwell[b] == beam_dwell[b];
            want[b] = record_valid[b] && !bist_busy && (first_cell[b] || same_dwell[b]);
            drop[b] = record_valid[b] && (bist_busy || !(first_cell[b] || same_dwell[b]));
            if (opens[b]) begin
                record_half[b] = dwell_next[0];
            end else if (joins[b]) begin
                record_half[b] = newest_half;
            end else begin
                record_half[b] = beam_half[b];
            end
        end
    end

    // bank arbitration
    // stepping reads win, then the lowest beam; bit 4 * k + b grants bank k to beam b
    always_comb begin
        bank_grant = '0;
        for (int k = 0; k < 4; k++) begin
            for (int b = 3; b >= 0; b--) begin
                if (want[b] && burst[b] == k[1:0] && !step) begin
                    bank_grant[4 * k +: 4] = 4'b0001 << b;
                end
            end
        end
    end

    // an opening record is taken alone so that every other record sees the new dwell
    always_comb begin
        opener = bank_grant[3:0] & opens;
        opening = |opener;
        granted = bank_grant[3:0] | bank_grant[7:4] | bank_grant[11:8] | bank_grant[15:12];
        if (opening) begin
            record_take = opener;
        end else begin
            record_take = granted | drop;
        end
    end

    // bank requests
    for (genvar k = 0; k < 4; k++) begin : gen_request
        logic [3:0] writer;

        assign writer = bank_grant[4 * k +: 4] & record_take;

        always_comb begin
            bank_valid[k] = step;
            bank_write[k] = 1'b0;
            bank_addr[k] = read_addr[k];
            bank_data[k] = '0;
            bank_mask[k] = '0;
            for (int b = 0; b < 4; b++) begin
                if (writer[b]) begin
                    bank_valid[k] = 1'b1;
                    bank_write[k] = 1'b1;
                    bank_addr[k] = {record_half[b], range_cell[b][8:1]};
                    bank_data[k] = {8{hits[b]}};
                    bank_mask[k] = 64'hff << {range_cell[b][0], 2'(b), 3'b000};
                end
            end
        end
    end

    // a beam joins the newest dwell only until a burst 1 to 3 record is written into it
    always_comb begin
        later_write = 1'b0;
        for (int k = 1; k < 4; k++) begin
            for (int b = 0; b < 4; b++) begin
                if (bank_grant[4 * k + b] && record_take[b] && beam_half[b] == newest_half) begin
                    later_write = 1'b1;
                end
            end
        end
    end

    // dwell sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dwell_next <= '0;
            newest_valid <= 1'b0;
            newest_half <= 1'b0;
            newest_later <= 1'b0;
            joined <= '0;
            joined_newest <= '0;
            beam_half <= '0;
            beam_dwell <= '0;
        end else if (bist_start) begin
            newest_valid <= 1'b0;
            newest_later <= 1'b0;
            joined <= '0;
            joined_newest <= '0;
        end else begin
            if (later_write) begin
                newest_later <= 1'b1;
            end
            for (int b = 0; b < 4; b++) begin
                if (opener[b]) begin
                    dwell_next <= dwell_next + 16'd1;
                    newest_valid <= 1'b1;
                    newest_half <= dwell_next[0];
                    newest_later <= 1'b0;
                    joined_newest <= 4'b0001 << b;
                    for (int j = 0; j < 4; j++) begin
                        if (beam_half[j] == dwell_next[0]) begin
                            joined[j] <= 1'b0;
                        end
                    end
                    joined[b] <= 1'b1;
                    beam_half[b] <= dwell_next[0];
                    beam_dwell[b] <= record_dwell[b];
                end else if (record_take[b] && joins[b] && want[b]) begin
                    joined_newest[b] <= 1'b1;
                    joined[b] <= 1'b1;
                    beam_half[b] <= newest_half;
                    beam_dwell[b] <= record_dwell[b];
                end
            end
        end
    end

    // written masks, bit 16 * half + 4 * k + b
    // updated through clear and set masks, so that all 32 bits share one enable
    always_comb begin
        for (int h = 0; h < 2; h++) begin
            for (int k = 0; k < 4; k++) begin
                for (int b = 0; b < 4; b++) begin
                    logic update;
                    update = bank_grant[4 * k + b] && record_take[b] && !opener[b] && record_half[b] == 1'(h);
                    written_clear[16 * h + 4 * k + b] = (opening && dwell_next[0] == 1'(h))
                                                        || (update && range_cell[b] == 9'd0);
                    written_set[16 * h + 4 * k + b] = update && range_cell[b] == 9'd511;
                end
            end
        end
    end

    assign written_step = opening || record_take != 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written_bits <= '0;
        end else if (bist_start) begin
            written_bits <= '0;
        end else if (written_step) begin
            written_bits <= (written_bits & ~written_clear) | written_set;
        end
    end

    assign written = written_bits;

    // events, one cycle after the write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_valid <= 1'b0;
            open_half <= 1'b0;
            last_burst_valid <= 1'b0;
            last_burst_half <= 1'b0;
            link_error <= 1'b0;
            drop_count <= '0;
        end else begin
            open_valid <= opening;
            open_half <= dwell_next[0];
            last_burst_valid <= 1'b0;
            for (int b = 0; b < 4; b++) begin
                if (bank_grant[12 + b] && record_take[b] && range_cell[b] == 9'd511) begin
                    last_burst_valid <= 1'b1;
                    last_burst_half <= record_half[b];
                end
            end
            link_error <= |(drop & record_take & ~{4{bist_busy}});
            drop_count <= 3'(record_take[0] && drop[0])
                        + 3'(record_take[1] && drop[1])
                        + 3'(record_take[2] && drop[2])
                        + 3'(record_take[3] && drop[3]);
        end
    end

endmodule
