export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_DIR := $(PROJECT_DIR)/flow/yuhina_mtd
HOOKS_DIR := $(PROJECT_DIR)/flow/scripts
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEWS_DIR ?= $(PROJECT_DIR)/build/views

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = yuhina_mtd
export DESIGN_NICKNAME = yuhina_mtd
export NUM_CORES ?= 3

# hit banks and the partition's placed views
BANK = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK).lef $(VIEWS_DIR)/mtd_beam.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib $(VIEWS_DIR)/mtd_beam_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BANK)_fast_1p32V_m55C.lib $(VIEWS_DIR)/mtd_beam_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(BANK)_typ_1p20V_25C.lib $(VIEWS_DIR)/mtd_beam_typ.lib
# The partition's layout is merged from the flow variant whose views are in VIEWS_DIR.
BEAM_VARIANT ?= eco
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BANK).gds \
	$(PROJECT_DIR)/build/mtd_beam/results/ihp-sg13g2/mtd_beam/$(BEAM_VARIANT)/6_final.gds

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# synthesis
# The partition is a black box here, so the top synthesizes without waiting for its views.
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) $(sort $(wildcard $(PROJECT_DIR)/rtl/beam/*.sv)) \
	$(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SYNTH_BLACKBOXES = mtd_beam
export SDC_FILE = $(LEVEL_DIR)/flow.sdc
export TIMING_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
# The partition's memory wrappers are read with the rest of the RTL, so their macros are known here too.
SRAMS = $(BANK) RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ABC_CLOCK_PERIOD_IN_PS = 10000
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_SCRIPT = $(HOOKS_DIR)/synth_gates.tcl
export CLOCK_GATE_MIN_FLOPS = 8
export CLOCK_GATE_MAP = $(HOOKS_DIR)/clock_gate_map.v

# floorplan
# The outline fixed at RTL freeze: four strips of 3724.80 x 517.86 um with three channels of 79.38 um
# and bands of 18.9 um above and below set the height, and the top region east of the strips takes
# 979.84 um of the width.
export DIE_AREA ?= 0 0 4765.12 2370.06
export CORE_AREA ?= 10.08 11.34 4755.04 2358.72
export MAKE_TRACKS = $(HOOKS_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(HOOKS_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(HOOKS_DIR)/scan_replace.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/regions.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# placement
# Timing-driven placement stops in the resizer at the top (RSZ-2008, wire step options empty, on an
# input port buffer), so the top is placed for wire length and repaired afterwards.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0

# The detailed placement optimizer stops on the top ("bad optional access" in its vertical swaps)
# after a legal placement, so the top keeps the legalized placement without it.
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(HOOKS_DIR)/post_place_repair.tcl
export POST_GLOBAL_PLACE_TCL = $(HOOKS_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_FIRST_CHAIN = 16
export SCAN_MAX_LENGTH = 700

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
# Clock gates are built into the tree by the project's own steps (doc/plan.rst, Clock gating): a copy of
# a gate for each 400 um square of its registers, and at most eight gates on a register tree buffer.
export PRE_CTS_TCL = $(HOOKS_DIR)/pre_cts.tcl
export CLOCK_GATE_REGION = 400
export CLOCK_GATE_TAP_LOADS = 8
export POST_CTS_TCL = $(HOOKS_DIR)/post_cts.tcl
export MEMORY_CLOCK_LEAD = 0.5
# The top's registers and banks are balanced against the partitions' registers (doc/plan.rst, Clock
# trees), whose mean latency the partition's views give.
export PARTITION_LATENCY = $(VIEWS_DIR)/mtd_beam_slow_latency.txt
export MEMORY_CLOCK_TAP = 1
export HOLD_SLACK_MARGIN = 0.05
# Sign-off extracts about 12% more capacitance at the slow corner than the flow's estimate after
# global route, which left memory pins a few percent over their slew and load limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# The hit bank address paths lost 0.2 ns from the tree's estimate to sign-off (runs/top-09.rst), where
# an a22oi_1 ended up driving 145 fF of routed wire, so the repairs before routing aim 0.2 ns above zero.
export SETUP_SLACK_MARGIN = 0.2

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_grt.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# post-route repair
# Routing the repaired nets again cost 0.083 ns of setup on the hit bank address paths (an estimate
# of +0.076 ns against -0.007 ns at sign-off), so the repair aims 0.15 ns above zero. Legalizing
# around the new cells moved diodes, which left seven of the partitions' data nets over the antenna
# limit after three rounds of repair, so only new and resized cells move.
export ECO_SETUP_MARGIN = 0.15
export ECO_KEEP_PLACED = 1
# The router does not know the kit's wide-line space on TopMetal2 (TM2.bR, 5 um beside a line wider
# than 2.5 um over 50 um), and signals that it ran beside the straps broke it, so the repair routes
# them again below.
export ECO_TOP_SIGNAL_LAYER = TopMetal1
export ECO_ANTENNA_ROUNDS = 6
export ECO_ANTENNA_MARGIN = 20

# reports
export SKIP_REPORT_METRICS ?= 0
