include = ["signoff/yuhina_mtd.limits.toml", "signoff/yuhina_mtd_supply.toml"]
design = "designs/yuhina_mtd.json"
patience = 8

# a flow variant can be judged with -D variant=NAME
[vars]
variant = "eco"
# the partition's own sign-off run; the top's drc and lvs can take a run of the partition's decks alone
beam_report = "build/checks/signoff_beam/report.json"

[files]
synth = "build/yuhina_mtd/results/ihp-sg13g2/yuhina_mtd/$variant/1_2_yosys.v"
odb = "build/yuhina_mtd/results/ihp-sg13g2/yuhina_mtd/$variant/6_final.odb"
gds = "build/yuhina_mtd/results/ihp-sg13g2/yuhina_mtd/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# the kit's function, and a fault under BIST that +memory_fault selects by instance path
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["bench/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "mtd_beam"
lef = "build/views/mtd_beam.lef"
gds = "build/mtd_beam/results/ihp-sg13g2/mtd_beam/eco/6_final.gds"
lib = { slow = "build/views/mtd_beam_slow.lib", typical = "build/views/mtd_beam_typ.lib", fast = "build/views/mtd_beam_fast.lib" }
# the partition's own sign-off run, for the levels check and the partition's power
report = "$beam_report"

# The kit's extra DRC rules run on one core for over an hour on this die, and a release of over
# 10,000 cells leaves them out too, so every run does.
[decks]
extra_rules = false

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

# resets, each on a two-flop synchronizer of its own clock
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first", "u_core_reset_sync.second"]
reason = "rst_n asserts asynchronously and is released through the core clock's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first", "u_ring_reset_sync.second"]
reason = "ring_rst_n asserts asynchronously and is released through the ring clock's two-flop synchronizer"

# the top's ring bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack", "u_bridge.active", "u_bridge.request"]
reason = "four-phase handshake and status bits, each on a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["u_bridge.ready"]
reason = "ready rises one clk cycle after the core reset is released and falls with it, so it is a reset on its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_node.core_write", "u_node.core_wdata", "u_node.core_addr"]
to = ["u_bridge.reg_write", "u_bridge.reg_wdata", "u_bridge.reg_addr"]
reason = "the ring node holds the request fields from before request rises until ack has come back, and the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_rdata"]
to = ["u_node.read_buffer"]
reason = "read data loads on the same clk edge as ack and holds until the next request; ack reaches the ring side through a two-flop synchronizer, the ring node loads the data on the ring_clk edge after the synchronized ack, at least two ring_clk periods after the data changed, and the crossing is bounded to 10 ns"

# The first flops of each partition's chain 0 are ring_clk flops, since the stitcher moves them from
# the chain's end (Scan and memory BIST, Chains). Inside the partition scan_en = 0
# holds their scan inputs off in these modes, but its timing view checks scan_in[0] against
# ring_clk whatever scan_en does, so the top reads a crossing from its clk-timed scan_in ports.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_beam*.scan_in"]
modes = ["func", "bist"]
reason = "scan input of a partition's chain 0, whose first flops are on ring_clk; scan_en = 0 holds every scan input of the partition off in func and bist, so no data crosses there, and the partition's own run finds no crossing"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL declares the ports and ties the top's own outputs low"

# Synthesis keeps one register of each set that the RTL loads from the same signals (Yosys's
# opt_merge): the hit bank writer repeats a record's hit byte and mask in all eight lanes, the
# four BIST ports run one operation sequence in lock step, and the plot FIFO stores one field three
# times. A proof pairs a different share of these copies with the register that was kept in each
# run; the data, address and mask copies have no reset, so they are equal only from their first load.
[[retimed]]
registers = ["u_bank*.data_q*", "u_bank*.mask_q*", "bist_data*", "bist_addr*", "bist_wen*", "bist_ren*",
  "gen_bist_port*.u_bist_port.bist_*", "gen_bist_port*.u_bist_port.addr_d1*", "gen_bist_port*.u_bist_port.addr_d2*",
  "gen_bist_port*.u_bist_port.check_addr*", "gen_bist_port*.u_bist_port.check_last*",
  "gen_bist_port*.u_bist_port.checker_*", "gen_bist_port*.u_bist_port.done*",
  "gen_bist_port*.u_bist_port.last_*", "gen_bist_port*.u_bist_port.read_d*",
  "gen_bist_port*.u_bist_port.value_*", "u_plot_output.u_fifo.entry*"]
reason = "synthesis merges registers that the RTL loads from the same signals into one, and the proof pairs only some of the copies"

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
