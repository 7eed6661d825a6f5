THREADS ?= 3
BUILD := $(CURDIR)/build
VIEWS := $(BUILD)/views

ORFS_BEAM = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/mtd_beam/config.mk \
	WORK_HOME=$(BUILD)/mtd_beam NUM_CORES=$(THREADS)
ORFS_TOP = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/yuhina_mtd/config.mk \
	WORK_HOME=$(BUILD)/yuhina_mtd NUM_CORES=$(THREADS)
BEAM_RESULTS = $(BUILD)/mtd_beam/results/ihp-sg13g2/mtd_beam/base
TOP_RESULTS = $(BUILD)/yuhina_mtd/results/ihp-sg13g2/yuhina_mtd/base

.PHONY: synth-beam floorplan-beam place-beam cts-beam abstract-beam
.PHONY: synth-top floorplan-top place-top groute-top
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

# The partition's views come from its placed database, one corner per session.
abstract-beam: place-beam
	for corner in slow fast typ; do \
		$(ORFS_BEAM) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
			ABSTRACT_SOURCE=3_place VIEWS_DIR=$(VIEWS) CORNERS=$$corner || exit 1; \
	done

# top
synth-top:
	$(ORFS_TOP) synth

floorplan-top: $(VIEWS)/mtd_beam.lef
	$(ORFS_TOP) floorplan

place-top: $(VIEWS)/mtd_beam.lef
	$(ORFS_TOP) place

groute-top: $(VIEWS)/mtd_beam.lef
	$(ORFS_TOP) cts
	$(ORFS_TOP) grt

$(VIEWS)/mtd_beam.lef:
	$(MAKE) abstract-beam

# floorplan and scan targets of the placed levels
check-floorplan:
	$(PYTHON_EXE) scripts/check_floorplan.py

clean-beam:
	$(ORFS_BEAM) clean_all

clean-top:
	$(ORFS_TOP) clean_all
