module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable;
    bit closed = 0;
    string closed_path = "";

    // self-test: +closed_gate=PATH holds the gate of that instance closed
    initial begin
        if ($value$plusargs("closed_gate=%s", closed_path) && closed_path == $sformatf("%m")) begin
            closed = 1;
            $display("gate %m is held closed");
        end
    end

    always_latch begin
        if (!CLK) begin
            enable <= GATE | SCE;
        end
    end

    assign GCLK = CLK & enable & !closed;

endmodule
