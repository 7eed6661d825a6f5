Mutant runs: partition registers read as zero
=============================================

The first mutant run on the partition stopped before any mutant was drawn, because the bench did not pass with no mutant on::

   ERROR mutants      0 of 1 items passed, 194 s
        error run: with no mutant on, run test=workload of yuhina_mtd_tb does not pass on the RTL as Yosys reads it:
        BENCH FAIL, after: FAIL 26935420000 cycle 2693542: workload: 2 of 36 reports within 200000 cycles

Every run that wrote a partition register failed the same way: a threshold or PRF interval written over the ring read back as zero, and with zero thresholds written nothing was detected. The same bench passed on the RTL.

Cause
-----

The mutant runs simulate the Verilog that Yosys writes from the RTL, without technology mapping. A write through a variable part-select, ``thresholds[8*reg_addr[1:0] +: 8] <= reg_wdata[7:0]``, comes out as a shift written as a part-select of an 8-bit vector that is 32 bits wide and starts below bit 0. Icarus takes the bits that lie in range, as the language requires, and Verilator reads the whole select as zero. A comparison of the RTL with the written Verilog of each module, over 100,000 random cycles in Verilator, found the register file alone to differ (6,610 cycles); Icarus found no difference, and the same Verilog after ``techmap`` matched in Verilator too. Synthesis maps the cells and is not affected.

Fix
---

The thresholds and intervals are now written through one enable per PRF in a constant loop. The register file then matched its written Verilog over 100,000 cycles, and the whole design as Yosys writes it passed the ``ring``, ``registers`` and ``residue511`` runs. Writes through a variable index into a packed vector are kept out of the RTL for this reason.
