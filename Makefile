THREADS ?= 3
BUILD := $(CURDIR)/build
VIEWS := $(BUILD)/views

ORFS_BEAM = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/mtd_beam/config.mk \
	WORK_HOME=$(BUILD)/mtd_beam NUM_CORES=$(THREADS)
TOP_VARIANT ?= base
ORFS_TOP = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/yuhina_mtd/config.mk \
	WORK_HOME=$(BUILD)/yuhina_mtd NUM_CORES=$(THREADS) FLOW_VARIANT=$(TOP_VARIANT)
BEAM_RESULTS = $(BUILD)/mtd_beam/results/ihp-sg13g2/mtd_beam/base
TOP_RESULTS = $(BUILD)/yuhina_mtd/results/ihp-sg13g2/yuhina_mtd/$(TOP_VARIANT)

.PHONY: synth-beam floorplan-beam place-beam cts-beam abstract-beam timing-beam
.PHONY: synth-top floorplan-top place-top groute-top timing-top
.PHONY: check-floorplan clean-beam clean-top

# partition
synth-beam:
	$(ORFS_BEAM) synth

floorplan-beam:
	$(ORFS_BEAM) floorplan

place-beam:
	$(ORFS_BEAM) place

cts-beam:
	$(ORFS_BEAM) cts

# placed timing with the committed constraints, both corners
REPORT_SOURCE ?= 3_place

timing-beam:
	$(ORFS_BEAM) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=$(REPORT_SOURCE)_timing \
		REPORT_SOURCE=$(REPORT_SOURCE)

# The partition's views come from its database after the tree, or from the placed one with
# ABSTRACT_SOURCE=3_place, one corner per session.
abstract-beam: $(VIEWS)/mtd_beam.lef

ABSTRACT_SOURCE ?= 4_cts

$(BEAM_RESULTS)/%.odb:
	$(ORFS_BEAM) $@

$(BEAM_RESULTS)/3_place.odb:
	$(ORFS_BEAM) place

$(BEAM_RESULTS)/4_cts.odb:
	$(ORFS_BEAM) cts

$(VIEWS)/mtd_beam.lef: $(BEAM_RESULTS)/$(ABSTRACT_SOURCE).odb
	for corner in slow fast typ; do \
		$(ORFS_BEAM) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
			ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) VIEWS_DIR=$(VIEWS) CORNERS=$$corner || exit 1; \
	done

# top
# OpenSTA's netlist reader takes no parameter on a black box, so the default that synthesis
# records on the four partition instances is dropped before the netlist is read.
synth-top:
	$(ORFS_TOP) $(TOP_RESULTS)/1_2_yosys.v
	perl -0pi -e 's/\bmtd_beam\s*#\((?:[^()]|\([^()]*\))*\)\s*/mtd_beam /g' $(TOP_RESULTS)/1_2_yosys.v
	$(ORFS_TOP) synth

floorplan-top: $(VIEWS)/mtd_beam.lef synth-top
	$(ORFS_TOP) floorplan

place-top: floorplan-top
	$(ORFS_TOP) place

# The first global route proves pin access at the turned banks, so it runs without the flow's
# repair after routing. It starts from the placed top and does not call place-top, whose netlist
# edit would date every later stage and have them all run again.
groute-top:
	$(ORFS_TOP) cts
	$(ORFS_TOP) grt SKIP_INCREMENTAL_REPAIR=1

timing-top:
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=$(REPORT_SOURCE)_timing \
		REPORT_SOURCE=$(REPORT_SOURCE)

# floorplan and scan targets of the placed levels
check-floorplan:
	$(PYTHON_EXE) scripts/check_floorplan.py

clean-beam:
	$(ORFS_BEAM) clean_all

clean-top:
	$(ORFS_TOP) clean_all

include checks.mk
