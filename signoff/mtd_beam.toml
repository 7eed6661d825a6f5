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

[[mode]]
name = "func"
sdc = ["sdc/mtd_beam_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/mtd_beam_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/mtd_beam_bist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and ties the outputs low"
