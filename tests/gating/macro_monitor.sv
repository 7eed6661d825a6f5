`timescale 1ns / 1ps

module macro_monitor #(
    parameter int WORDS = 1024
) (
    input logic A_CLK,
    input logic A_MEN,
    input logic A_WEN,
    input logic A_BIST_EN,
    input logic A_BIST_MEN
);

    int id = 0;
    logic bist_en_q = 0;
    logic bist_en_qq = 0;
    logic quiet_q = 0;

    initial
        id = gating_pkg::enroll($sformatf("%m"), WORDS);

    function automatic void fail(string message);
        $display("FAIL macro %0t %m: %s", $time, message);
        gating_pkg::protocol_errors++;
    endfunction

    always @(posedge A_CLK) begin
        gating_pkg::bist_en[id] = A_BIST_EN;
        gating_pkg::bist_men[id] = A_BIST_MEN;
        gating_pkg::men[id] = A_MEN;
        if (A_BIST_EN === 1'b1)
            gating_pkg::bist_en_seen[id] = 1;
        if (A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1)
            gating_pkg::bist_operations[id]++;
        if (A_BIST_EN === 1'b0 && A_MEN === 1'b1 && A_WEN === 1'b1)
            gating_pkg::writes[id]++;

        // no access next to a change of the bist enable, and none from the functional side under it
        if (gating_pkg::armed) begin
            if (A_BIST_EN !== bist_en_q && !(quiet_q && A_MEN === 1'b0 && A_BIST_MEN === 1'b0))
                fail("access in the cycle before or at a change of A_BIST_EN");
            if (bist_en_q !== bist_en_qq && !(A_MEN === 1'b0 && A_BIST_MEN === 1'b0))
                fail("access in the cycle after a change of A_BIST_EN");
            if (A_BIST_EN === 1'b1 && A_MEN !== 1'b0)
                fail("functional access while A_BIST_EN is high");
        end
        bist_en_qq <= bist_en_q;
        bist_en_q <= A_BIST_EN;
        quiet_q <= A_MEN === 1'b0 && A_BIST_MEN === 1'b0;
    end

endmodule
