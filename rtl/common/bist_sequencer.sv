module bist_sequencer #(
    parameter int ADDR_WIDTH = 10
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  start,
    output logic                  hold,
    output logic                  running,
    output logic                  done,

    output logic                  op_clear,
    output logic                  op_en,
    output logic                  op_valid,
    output logic                  op_write,
    output logic [ADDR_WIDTH-1:0] op_addr,
    output logic                  op_value,
    output logic                  op_checker,
    output logic                  op_last
);

    typedef enum logic [1:0] {
        IDLE,
        LEAD,
        RUN,
        TAIL
    } state_t;

    localparam logic [ADDR_WIDTH-1:0] LAST_ADDR = '1;
    localparam logic [3:0] LAST_ELEMENT = 4'd8;

    state_t     state;
    logic [1:0] step;
    logic [3:0] element;
    logic       phase;

    // march elements
    // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0,
    // 6 up wC, 7 up rC w~C, 8 up r~C
    logic two_ops;
    logic descending;
    logic element_end;
    logic next_descending;

    assign two_ops = (element >= 4'd1 && element <= 4'd4) || element == 4'd7;
    assign descending = element == 4'd3 || element == 4'd4;
    assign next_descending = element == 4'd2 || element == 4'd3;
    assign element_end = descending ? (op_addr == '0) : (op_addr == LAST_ADDR);

    always_comb begin
        op_write = 1'b0;
        op_value = 1'b0;
        case (element)
            4'd0: begin
                op_write = 1'b1;
            end
            4'd1, 4'd3, 4'd7: begin
                op_write = phase;
                op_value = phase;
            end
            4'd2, 4'd4: begin
                op_write = phase;
                op_value = ~phase;
            end
            4'd6: begin
                op_write = 1'b1;
            end
            4'd8: begin
                op_value = 1'b1;
            end
            default: begin
                op_write = 1'b0;
            end
        endcase
    end

    assign op_checker = element >= 4'd6;
    assign op_last = op_valid & (element == LAST_ELEMENT) & (op_addr == LAST_ADDR);
    assign running = state != IDLE;

    // sequence
    // op_en reaches the macros through one register in each port, so hold leads
    // it by one cycle here and by two at the macro pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= 2'd0;
            hold <= 1'b0;
            done <= 1'b0;
            op_clear <= 1'b0;
            op_en <= 1'b0;
            op_valid <= 1'b0;
            element <= 4'd0;
            phase <= 1'b0;
            op_addr <= '0;
        end else begin
            op_clear <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= LEAD;
                        step <= 2'd0;
                        hold <= 1'b1;
                        done <= 1'b0;
                        op_clear <= 1'b1;
                        element <= 4'd0;
                        phase <= 1'b0;
                        op_addr <= '0;
                    end
                end

                LEAD: begin
                    step <= step + 2'd1;
                    if (step == 2'd0) begin
                        op_en <= 1'b1;
                    end
                    if (step == 2'd2) begin
                        op_valid <= 1'b1;
                        state <= RUN;
                    end
                end

                RUN: begin
                    if (two_ops && !phase) begin
                        phase <= 1'b1;
                    end else begin
                        phase <= 1'b0;
                        if (!element_end) begin
                            op_addr <= descending ? op_addr - 1'b1 : op_addr + 1'b1;
                        end else if (element != LAST_ELEMENT) begin
                            element <= element + 4'd1;
                            op_addr <= next_descending ? LAST_ADDR : '0;
                        end else begin
                            op_valid <= 1'b0;
                            state <= TAIL;
                            step <= 2'd0;
                        end
                    end
                end

                TAIL: begin
                    step <= step + 2'd1;
                    if (step == 2'd0) begin
                        op_en <= 1'b0;
                    end
                    if (step == 2'd2) begin
                        hold <= 1'b0;
                    end
                    if (step == 2'd3) begin
                        done <= 1'b1;
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
