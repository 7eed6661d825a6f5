export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
LEVEL_DIR := $(PROJECT_DIR)/flow/mtd_beam
HOOKS_DIR := $(PROJECT_DIR)/flow/scripts
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = mtd_beam
export DESIGN_NICKNAME = mtd_beam
export NUM_CORES ?= 3

# macros
BEAM_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(BEAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(BEAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(BEAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(BEAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(BEAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# synthesis
# Logic is mapped against the slow corner, where the 10 ns period is signed off.
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) $(sort $(wildcard $(PROJECT_DIR)/rtl/beam/*.sv))
export SDC_FILE = $(LEVEL_DIR)/flow.sdc
export TIMING_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 10000
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_SCRIPT = $(HOOKS_DIR)/synth_gates.tcl
export CLOCK_GATE_MIN_FLOPS = 8
export CLOCK_GATE_MAP = $(HOOKS_DIR)/clock_gate_map.v

# floorplan
# The core holds the synthesized cells with scan and the four macros at 52% utilization.
export DIE_AREA ?= 0 0 3724.80 517.86
export CORE_AREA ?= 10.08 11.34 3714.72 506.52
export MAKE_TRACKS = $(HOOKS_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(HOOKS_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(HOOKS_DIR)/scan_replace.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(HOOKS_DIR)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(HOOKS_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(HOOKS_DIR)/supply_connect.tcl
export SCAN_CHAINS = 4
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
export HOLD_SLACK_MARGIN = 0.05
# Sign-off extracts about 12% more capacitance at the slow corner than the flow's estimate after
# global route, which left memory pins a few percent over their slew and load limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.0
# The pulse store data inputs sit at the end of 500 um nets, and after the post-route repair the
# extracted slew came out at 0.598 ns against 0.595 (runs/beam-13.rst), so that repair keeps 15% of
# slew in hand.
export ECO_SLEW_MARGIN = 15
# In the gated layout the routing after the repair took 0.1 ns of hold from a pulse store data input
# and left one capture register's clock pin at 150.56 ps against 150 (runs/beam-18.rst), so the repair
# aims 0.1 ns above zero on hold and buffers register clock pins from 0.18 ns at the slow corner.
export ECO_HOLD_MARGIN = 0.1
export ECO_CLOCK_SLEW = 0.18

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS_DIR)/layer_adjustments.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# reports
export SKIP_REPORT_METRICS ?= 0
