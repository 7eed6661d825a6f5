module ring_node
    import ring_pkg::*;
#(
    parameter bit EXECUTE_BROADCAST = 1'b1
) (
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    input  logic        in_valid,
    input  logic [7:0]  in_data,
    output logic        out_valid,
    output logic [7:0]  out_data,

    output logic [15:0] decode_addr,
    input  logic        decode_mapped,
    input  logic        decode_memory,

    output logic        core_req,
    output logic        core_write,
    output logic [15:0] core_addr,
    output logic [31:0] core_wdata,
    input  logic        core_pending,
    input  logic        core_rsp_valid,
    input  logic [31:0] core_rdata,
    input  logic        core_ready,
    input  logic        core_bist
);

    logic       valid_s1;
    logic [7:0] data_s1;
    logic       sampled;
    logic       idle_before;
    logic       in_frame;
    logic [3:0] count;
    logic       dropping;

    logic       frame_start;
    logic       member;
    logic [3:0] position;
    logic       frame_end;
    logic       drop_begin;

    logic       valid_s2;
    logic [7:0] data_s2;
    logic [3:0] pos_s2;
    logic       valid_s3;
    logic [7:0] data_s3;
    logic [3:0] pos_s3;

    // input capture
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            valid_s1 <= 1'b0;
            data_s1 <= 8'h00;
            sampled <= 1'b0;
            idle_before <= 1'b0;
        end else begin
            valid_s1 <= in_valid;
            data_s1 <= in_data;
            sampled <= 1'b1;
            idle_before <= sampled & ~valid_s1;
        end
    end

    // framing
    assign frame_start = valid_s1 & idle_before;
    assign member = frame_start | (valid_s1 & in_frame);
    assign position = frame_start ? 4'd0 : count;
    assign frame_end = ~valid_s1 & in_frame;
    assign drop_begin = valid_s1 & ~member & ~dropping;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            in_frame <= 1'b0;
            count <= 4'd0;
            dropping <= 1'b0;
        end else begin
            if (frame_start) begin
                in_frame <= 1'b1;
            end else if (!valid_s1) begin
                in_frame <= 1'b0;
            end

            if (frame_start) begin
                count <= 4'd1;
            end else if (member && count != 4'd15) begin
                count <= count + 4'd1;
            end

            dropping <= valid_s1 & ~member;
        end
    end

    // byte pipeline
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            valid_s2 <= 1'b0;
            data_s2 <= 8'h00;
            pos_s2 <= 4'd0;
            valid_s3 <= 1'b0;
            data_s3 <= 8'h00;
            pos_s3 <= 4'd0;
        end else begin
            valid_s2 <= member;
            data_s2 <= data_s1;
            pos_s2 <= position;
            valid_s3 <= valid_s2;
            data_s3 <= data_s2;
            pos_s3 <= pos_s2;
        end
    end

    // incoming crc
    logic [7:0] crc_in;
    logic       crc_match;
    logic       crc_bad;

    assign crc_match = crc_in == data_s2;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            crc_in <= 8'h00;
            crc_bad <= 1'b0;
        end else begin
            if (valid_s2 && pos_s2 == 4'd0) begin
                crc_in <= crc8_next(8'h00, data_s2);
            end else if (valid_s2 && pos_s2 < 4'd8) begin
                crc_in <= crc8_next(crc_in, data_s2);
            end
            crc_bad <= valid_s2 & (pos_s2 == 4'd8) & ~crc_match;
        end
    end

    // decision on byte 0
    // the low address byte is decoded from in_data in the cycle it arrives,
    // because byte 0 leaves the node at that same edge to keep the four-cycle latency
    logic [1:0]  op;
    logic        broadcast;
    logic        targeted;
    logic        node_register;
    logic        broadcast_write;
    logic        decide;
    logic [3:0]  status;
    logic        hand_over;
    logic        fetch_insert;

    logic        read_held;
    logic [31:0] read_buffer;

    logic        frame_targeted;
    logic [1:0]  frame_op;
    logic [3:0]  frame_status;
    logic        frame_node_register;
    logic        frame_hand_over;
    logic        frame_insert;

    assign op = data_s3[7:6];
    assign broadcast = data_s3[5];
    assign broadcast_write = (op == OP_WRITE) & broadcast;

    // the top's registers share addresses with the partitions', so the top
    // passes a broadcast write on without executing it, whatever its hop count
    if (EXECUTE_BROADCAST) begin : gen_broadcast
        assign targeted = (data_s2[2:0] == 3'd0) | broadcast_write;
    end else begin : gen_no_broadcast
        assign targeted = (data_s2[2:0] == 3'd0) & ~broadcast_write;
    end
    assign decode_addr = {data_s1, in_data};
    assign node_register = decode_addr == 16'h0000;
    assign decide = valid_s3 & (pos_s3 == 4'd0);

    always_comb begin
        status = 4'b0000;
        hand_over = 1'b0;
        if (op == OP_RESERVED) begin
            status[STATUS_BAD_ADDRESS] = 1'b1;
        end else if (op == OP_FETCH) begin
            status[STATUS_DONE] = read_held;
            status[STATUS_NO_DATA] = ~read_held;
        end else if (node_register) begin
            status[STATUS_DONE] = 1'b1;
        end else if (!decode_mapped) begin
            status[STATUS_BAD_ADDRESS] = 1'b1;
        end else if (!core_ready || core_pending || (decode_memory && core_bist)) begin
            status[STATUS_BUSY] = 1'b1;
        end else begin
            status[STATUS_DONE] = 1'b1;
            hand_over = 1'b1;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            frame_targeted <= 1'b0;
            frame_op <= OP_WRITE;
            frame_status <= 4'b0000;
            frame_node_register <= 1'b0;
            frame_hand_over <= 1'b0;
            frame_insert <= 1'b0;
        end else if (decide) begin
            frame_targeted <= targeted;
            frame_op <= op;
            frame_status <= status;
            frame_node_register <= node_register;
            frame_hand_over <= hand_over;
            frame_insert <= fetch_insert;
        end
    end

    assign fetch_insert = targeted & (op == OP_FETCH) & read_held;

    // output byte
    logic [7:0] out_next;
    logic [7:0] crc_out;

    always_comb begin
        out_next = data_s3;
        case (pos_s3)
            4'd0: begin
                if (targeted) begin
                    out_next = data_s3 | {4'b0000, status};
                end
            end
            4'd1: begin
                out_next = {data_s3[7:3], data_s3[2:0] - 3'd1};
            end
            4'd4: begin
                if (frame_insert) begin
                    out_next = read_buffer[31:24];
                end
            end
            4'd5: begin
                if (frame_insert) begin
                    out_next = read_buffer[23:16];
                end
            end
            4'd6: begin
                if (frame_insert) begin
                    out_next = read_buffer[15:8];
                end
            end
            4'd7: begin
                if (frame_insert) begin
                    out_next = read_buffer[7:0];
                end
            end
            4'd8: begin
                out_next = crc_bad ? ~crc_out : crc_out;
            end
            default: begin
                out_next = data_s3;
            end
        endcase
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            out_valid <= 1'b0;
            out_data <= 8'h00;
            crc_out <= 8'h00;
        end else begin
            out_valid <= valid_s3;
            out_data <= out_next;
            if (valid_s3 && pos_s3 == 4'd0) begin
                crc_out <= crc8_next(8'h00, out_next);
            end else if (valid_s3 && pos_s3 < 4'd8) begin
                crc_out <= crc8_next(crc_out, out_next);
            end
        end
    end

    // execution at the end of a frame
    logic        complete;
    logic        execute;
    logic        refused;
    logic        clear_counts;
    logic        read_node;
    logic [31:0] node_status;
    logic [7:0]  framing_errors;
    logic [7:0]  crc_errors;
    logic [7:0]  refused_frames;

    assign complete = frame_end & (count == 4'd9) & valid_s2 & (pos_s2 == 4'd8) & crc_match;
    assign execute = complete & frame_targeted;
    assign refused = execute & frame_status[STATUS_BUSY];
    assign clear_counts = execute & frame_status[STATUS_DONE] & frame_node_register & (frame_op == OP_WRITE);
    assign read_node = execute & frame_status[STATUS_DONE] & frame_node_register & (frame_op == OP_READ);

    assign node_status = {refused_frames, crc_errors, framing_errors, 5'b00000, read_held, core_pending, core_ready};

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            core_req <= 1'b0;
        end else begin
            core_req <= execute & frame_hand_over;
        end
    end

    // request fields, loaded only while no request is outstanding
    // they have no reset, so that a ring reset cannot change them while the
    // clk side may still be taking them over
    always_ff @(posedge ring_clk) begin
        if (decide && hand_over) begin
            core_write <= op == OP_WRITE;
            core_addr <= decode_addr;
        end
        if (frame_hand_over && valid_s2 && pos_s2[3:2] == 2'b01) begin
            core_wdata <= {core_wdata[23:0], data_s2};
        end
    end

    // read buffer
    // a fetch sends its data bytes straight from the buffer, so a read that
    // completes while they leave is loaded after the last one; the bridge keeps
    // its read data until the next request, which cannot come before that
    logic rsp_hold;
    logic rsp_due;

    assign rsp_hold = (decide & fetch_insert) | (frame_insert & valid_s3 & ~pos_s3[3]);

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            read_held <= 1'b0;
            read_buffer <= 32'h0000_0000;
            rsp_due <= 1'b0;
        end else if (read_node) begin
            read_held <= 1'b1;
            read_buffer <= node_status;
            rsp_due <= 1'b0;
        end else if ((core_rsp_valid || rsp_due) && !rsp_hold) begin
            read_held <= 1'b1;
            read_buffer <= core_rdata;
            rsp_due <= 1'b0;
        end else if (core_rsp_valid) begin
            rsp_due <= 1'b1;
        end else if (execute && frame_hand_over && frame_op == OP_READ) begin
            read_held <= 1'b0;
        end
    end

    // node counters
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            framing_errors <= 8'h00;
            crc_errors <= 8'h00;
            refused_frames <= 8'h00;
        end else if (clear_counts) begin
            framing_errors <= 8'h00;
            crc_errors <= 8'h00;
            refused_frames <= 8'h00;
        end else begin
            if ((frame_end && count != 4'd9) || drop_begin) begin
                framing_errors <= saturate(framing_errors);
            end
            if (frame_end && count == 4'd9 && !crc_match) begin
                crc_errors <= saturate(crc_errors);
            end
            if (refused) begin
                refused_frames <= saturate(refused_frames);
            end
        end
    end

    function automatic logic [7:0] saturate(input logic [7:0] value);
        return (value == 8'hff) ? value : value + 8'h01;
    endfunction

endmodule
