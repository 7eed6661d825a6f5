include = "signoff/mtd_beam.limits.toml"
design = "designs/mtd_beam.json"
patience = 4

# The partition that the top takes is the post-route repair of the routed database (flow variant
# eco); another variant can be judged with -D variant=NAME.
[vars]
variant = "eco"

[files]
synth = "build/mtd_beam/results/ihp-sg13g2/mtd_beam/$variant/1_2_yosys.v"
odb = "build/mtd_beam/results/ihp-sg13g2/mtd_beam/$variant/6_final.odb"
gds = "build/mtd_beam/results/ihp-sg13g2/mtd_beam/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# the bench stands the partition inside the top, whose hit banks need their model
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The kit's extra DRC rules run on one core for over an hour on this die, and a release of over
# 10,000 cells leaves them out too, so every run does.
[decks]
extra_rules = false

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

# test_mode reaches no logic here
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer of its own, since both resets arrive retimed by the top, whose bypass test_mode drives, and its clock gates take their test enable from scan_en; the port stays so that every partition copy has the same test interface"

# crossings between clk and the ring clock, all in the ring bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.ack", "u_ring_bridge.active", "u_ring_bridge.bist", "u_ring_bridge.request"]
reason = "four-phase handshake and status bits, each on a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["u_ring_bridge.ready"]
reason = "ready rises one clk cycle after the core reset is released and falls with it, so it is a reset on its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_write", "u_ring_node.core_wdata", "u_ring_node.core_addr"]
to = ["u_ring_bridge.reg_write", "u_ring_bridge.reg_wdata", "u_ring_bridge.reg_addr"]
reason = "the ring node holds the request fields from before request rises until ack has come back, and the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.core_rdata"]
to = ["u_ring_node.read_buffer"]
reason = "read data loads on the same clk edge as ack and holds until the next request; ack reaches the ring side through a two-flop synchronizer, the ring node loads the data on the ring_clk edge after the synchronized ack, at least two ring_clk periods after the data changed, and the crossing is bounded to 10 ns"

# Synthesis keeps one register of each set that the RTL loads from the same signals (Yosys's
# opt_merge), and shares bits of the CFAR's window sums: the memory wrappers' data and mask request
# registers take repeated lanes, and the four BIST ports run one operation sequence in lock step.
# The data, address and mask copies have no reset, so they are equal only from their first load,
# and a proof from matching start states pairs some of them in one run and not in another.
[[retimed]]
registers = ["u_store_a.data_q*", "u_store_a.mask_q*", "u_store_b.data_q*", "u_store_b.mask_q*",
  "u_window.data_q*", "u_window.mask_q*", "u_weights.data_q*", "u_weights.mask_q*",
  "store_*_bist_*", "u_bist_*.bist_*", "u_bist_*.addr_d*", "u_bist_*.check_addr*",
  "u_bist_*.value_*", "u_bist_*.checker_*", "u_bist_*.read_d*", "u_bist_*.entries*",
  "u_cfar.lead_sum*", "u_cfar.lag_sum*", "u_doppler.token_request*", "u_doppler.g_single.held_token*",
  "u_doppler.g_lane*.u_multiplier.sample_sum*"]
reason = "synthesis merges registers that the RTL loads from the same signals into one, and the proof pairs only some of the copies"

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
