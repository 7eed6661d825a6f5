// clock gates of the synthesis, one kit cell each
// A gate whose registers all take an asynchronous reset stays open while that reset is asserted,
// which changes nothing in the registers. Without it, a gate that starts closed in simulation
// passes no edge, and a reset that starts asserted never clears the registers behind it.
module clock_gate_cell (
    input  E,
    input  C,
    output Q
);
    sg13g2_slgcp_1 gate (
        .GATE (E),
        .SCE  (1'b0),
        .CLK  (C),
        .GCLK (Q)
    );
endmodule

module clock_gate_reset (
    input  E,
    input  R,
    input  C,
    output Q
);
    sg13g2_slgcp_1 gate (
        .GATE (E | ~R),
        .SCE  (1'b0),
        .CLK  (C),
        .GCLK (Q)
    );
endmodule

module clock_gate_reset_high (
    input  E,
    input  R,
    input  C,
    output Q
);
    sg13g2_slgcp_1 gate (
        .GATE (E | R),
        .SCE  (1'b0),
        .CLK  (C),
        .GCLK (Q)
    );
endmodule
