module detection_tx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        abort,

    input  logic        record_valid,
    input  logic [19:0] record_data,
    output logic        record_space,

    output logic        det_valid,
    output logic [19:0] det_data,
    input  logic        det_credit
);

    logic        credit_q;

    // edge register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_q <= 1'b0;
        end else begin
            credit_q <= det_credit;
        end
    end

    // transmit fifo
    logic [19:0] entry [4];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  count;
    logic [2:0]  count_next;
    logic [2:0]  credits;
    logic        send;

    assign send = !abort && count != 3'd0 && credits != 3'd0;
    assign count_next = count + 3'(record_valid) - 3'(send);
    assign record_space = count_next < 3'd4;

    always_ff @(posedge clk) begin
        if (record_valid) begin
            entry[write_pointer] <= record_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
        end else if (abort) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
        end else begin
            if (record_valid) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (send) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count_next;
        end
    end

    // credits start at four and are never spent below zero
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits <= 3'd4;
        end else if (credit_q && !send) begin
            if (credits != 3'd7) begin
                credits <= credits + 3'd1;
            end
        end else if (!credit_q && send) begin
            credits <= credits - 3'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            det_valid <= 1'b0;
            det_data <= 20'd0;
        end else begin
            det_valid <= send;
            if (send) begin
                det_data <= entry[read_pointer];
            end
        end
    end

endmodule
