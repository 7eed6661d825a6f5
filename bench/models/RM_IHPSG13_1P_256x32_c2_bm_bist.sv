`timescale 1ns / 1ps

// the kit's functional model; with +memory_fault=PATTERN, every read under A_BIST_EN by an
// instance whose path contains PATTERN returns FAULT_WORD
module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM
);

    // every lane differs from 00, ff, 55 and aa, the solid and checkerboard backgrounds
    localparam logic [31:0] FAULT_WORD = {4{8'h0f}};

    logic [31:0] memory [256];
    logic [31:0] read_data;

    // fault selection
    bit faulty = 0;
    int corrupted_reads = 0;

    initial begin
        string pattern;
        string path;
        path = $sformatf("%m");
        if ($value$plusargs("memory_fault=%s", pattern) && pattern.len() > 0)
            for (int i = 0; i + pattern.len() <= path.len(); i++)
                if (path.substr(i, i + pattern.len() - 1) == pattern)
                    faulty = 1;
    end

    final
        if (faulty)
            $display("memory_fault: %0d reads of %m corrupted under BIST", corrupted_reads);

    // the BIST port takes every pin, the clock included, while A_BIST_EN is high
    wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [31:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

    wire [31:0] merged = (memory[address] & ~mask) | (data & mask);
    wire        corrupt = faulty && A_BIST_EN;

    // A_DLY sets the read timing alone, so it is unused here. a read during a write returns the
    // written word, and the output holds until the next read.
    always @(posedge clock) begin
        if (enable && write) begin
            memory[address] <= merged;
            if (read) begin
                read_data <= corrupt ? FAULT_WORD : merged;
                corrupted_reads += corrupt;
            end
        end else if (enable && read) begin
            read_data <= corrupt ? FAULT_WORD : memory[address];
            corrupted_reads += corrupt;
        end
    end

    assign A_DOUT = read_data;

endmodule
