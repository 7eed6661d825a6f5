include = "signoff/yuhina_mtd.limits.toml"
design = "designs/yuhina_mtd.json"
patience = 8

[files]
synth = "build/yuhina_mtd/results/ihp-sg13g2/yuhina_mtd/base/1_2_yosys.v"
odb = "build/yuhina_mtd/results/ihp-sg13g2/yuhina_mtd/base/6_final.odb"
gds = "build/yuhina_mtd/results/ihp-sg13g2/yuhina_mtd/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "mtd_beam"
lef = "build/views/mtd_beam.lef"
gds = "build/mtd_beam/results/ihp-sg13g2/mtd_beam/base/6_final.gds"
lib = { slow = "build/views/mtd_beam_slow.lib", typical = "build/views/mtd_beam_typ.lib", fast = "build/views/mtd_beam_fast.lib" }

[[mode]]
name = "func"
sdc = ["sdc/yuhina_mtd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/yuhina_mtd_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/yuhina_mtd_bist.sdc"]

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the flow adds where a scan chain passes between clk and ring_clk flops; each is open while the launching clock is low"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and ties the top's own outputs low"

# The chains idle outside shift, but their ends still toggle with the functional flops, so they
# keep a budget that the wiring to the south edge can meet.
[[timing.port]]
name = ["scan_in"]
modes = ["func", "bist"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func", "bist"]
output_ns = [0.0, 2.0]
