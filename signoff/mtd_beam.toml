include = "signoff/mtd_beam.limits.toml"
design = "designs/mtd_beam.json"
patience = 4

[files]
synth = "build/mtd_beam/results/ihp-sg13g2/mtd_beam/base/1_2_yosys.v"
odb = "build/mtd_beam/results/ihp-sg13g2/mtd_beam/base/6_final.odb"
gds = "build/mtd_beam/results/ihp-sg13g2/mtd_beam/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# the bench stands the partition inside the top, whose hit banks need their model
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["sdc/mtd_beam_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/mtd_beam_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/mtd_beam_bist.sdc"]

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the flow adds where a scan chain passes between clk and ring_clk flops; each is open while the launching clock is low"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and ties the outputs low"

# Partition port budgets, derived from the top's: samples come straight from the top's west pins,
# the other ports are registered at both ends with each period split between the partition, the
# top's wiring and the register at the other end.
[[timing.port]]
name = ["smp_tag", "smp_data"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["det_credit", "bist_start"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = ["det_valid", "det_data", "bist_done", "bist_fail"]
modes = ["func", "bist", "shift"]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["rst_n"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["ring_in_valid", "ring_in_data"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 30.0]

[[timing.port]]
name = ["ring_out_valid", "ring_out_data"]
modes = ["func", "bist", "shift"]
output_ns = [0.0, 30.0]

[[timing.port]]
name = ["ring_rst_n"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = ["scan_in"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func", "bist"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 15.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 15.0]

[[timing.port]]
name = ["*"]
modes = ["func", "bist", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0
