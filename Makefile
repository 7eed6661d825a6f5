THREADS ?= 8
BUILD := $(CURDIR)/build

# thread count of each layout run
# The flow repeats a layout exactly only at the same thread count, so each stage runs at the
# count with which its recorded layout was made.
BEAM_THREADS := 8
BEAM_ECO_THREADS := 6
TOP_THREADS := 8
TOP_ECO_THREADS := 8
VIEWS := $(BUILD)/views
BENCH_TREE := $(BUILD)/bench

# The flow's own targets run one at a time, also when make ci runs its parts side by side.
ORFS_BEAM = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/mtd_beam/config.mk \
	WORK_HOME=$(BUILD)/mtd_beam NUM_CORES=$(BEAM_THREADS)
TOP_VARIANT ?= base
ORFS_TOP = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/yuhina_mtd/config.mk \
	WORK_HOME=$(BUILD)/yuhina_mtd NUM_CORES=$(TOP_THREADS) FLOW_VARIANT=$(TOP_VARIANT) VIEWS_DIR=$(VIEWS)/base
BEAM_RESULTS = $(BUILD)/mtd_beam/results/ihp-sg13g2/mtd_beam/base
TOP_RESULTS = $(BUILD)/yuhina_mtd/results/ihp-sg13g2/yuhina_mtd/$(TOP_VARIANT)

.PHONY: synth-beam floorplan-beam place-beam cts-beam route-beam final-beam eco-beam abstract-beam timing-beam
.PHONY: synth-top floorplan-top place-top groute-top cts-top route-top final-top eco-top timing-top
.PHONY: check-floorplan clean-beam clean-top pictures supply-sources handoff

# partition
synth-beam:
	$(ORFS_BEAM) synth

floorplan-beam:
	$(ORFS_BEAM) floorplan

place-beam:
	$(ORFS_BEAM) place

cts-beam:
	$(ORFS_BEAM) cts

route-beam:
	$(ORFS_BEAM) route

final-beam:
	$(ORFS_BEAM) finish

# post-route repair of the partition on sign-off's parasitics of its routed database, as the flow
# variant eco, which is the partition that the top and sign-off take
ECO_VARIANT ?= eco
ECO_RESULTS = $(BUILD)/mtd_beam/results/ihp-sg13g2/mtd_beam/$(ECO_VARIANT)

eco-beam: $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_final.odb: $(BEAM_RESULTS)/6_final.odb flow/scripts/eco.tcl | $(BENCH_TREE)/.laid
	signoff run signoff/mtd_beam.toml -D variant=base --only parasitics --out $(CHECKS)/eco_parasitics
	mkdir -p $(ECO_RESULTS)
	cp $(BEAM_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	cp $(BEAM_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_eco_in.odb
	cp $(BEAM_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_eco_in.sdc
	$(ORFS_BEAM) NUM_CORES=$(BEAM_ECO_THREADS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_PARASITICS=$(CHECKS)/eco_parasitics/parasitics
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_BEAM) NUM_CORES=$(BEAM_ECO_THREADS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# placed timing with the committed constraints, both corners
REPORT_SOURCE ?= 3_place

timing-beam:
	$(ORFS_BEAM) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=$(REPORT_SOURCE)_timing \
		REPORT_SOURCE=$(REPORT_SOURCE)

# partition views, one corner per session
# The top is laid out on the views of the routed partition (VIEWS/base) and repaired after routing
# on those of the repaired one (VIEWS), which sign-off and the hand-off take. Earlier views, for a
# trial of the top, come with ABSTRACT_SOURCE=4_cts or 3_place and ABSTRACT_VARIANT=base.
abstract-beam: $(VIEWS)/mtd_beam.lef

ABSTRACT_SOURCE ?= 6_final
ABSTRACT_VARIANT ?= $(ECO_VARIANT)

$(BEAM_RESULTS)/%.odb:
	$(ORFS_BEAM) $@

$(BEAM_RESULTS)/3_place.odb:
	$(ORFS_BEAM) place

$(BEAM_RESULTS)/4_cts.odb:
	$(ORFS_BEAM) cts

$(BEAM_RESULTS)/6_final.odb:
	$(ORFS_BEAM) finish

# A routed partition's views and latency files take sign-off's parasitics of the same database
# (an earlier stage's views, the flow's estimate).
define write_views
	$(if $(filter 6_final,$(2)),signoff run signoff/mtd_beam.toml -D variant=$(1) --only parasitics \
		--out $(CHECKS)/views_parasitics_$(1))
	for corner in slow fast typ; do \
		$(ORFS_BEAM) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
			$(if $(filter 6_final,$(2)),ABSTRACT_SPEF=$(CHECKS)/views_parasitics_$(1)/parasitics) \
			ABSTRACT_SOURCE=$(2) ABSTRACT_DIR=$(3) CORNERS=$$corner || exit 1; \
	done
endef

$(VIEWS)/mtd_beam.lef: $(BUILD)/mtd_beam/results/ihp-sg13g2/mtd_beam/$(ABSTRACT_VARIANT)/$(ABSTRACT_SOURCE).odb | $(BENCH_TREE)/.laid
	$(call write_views,$(ABSTRACT_VARIANT),$(ABSTRACT_SOURCE),$(VIEWS))

$(VIEWS)/base/mtd_beam.lef: $(BEAM_RESULTS)/6_final.odb | $(BENCH_TREE)/.laid
	$(call write_views,base,6_final,$(VIEWS)/base)

# top
# OpenSTA's netlist reader takes no parameter on a black box, so the default that synthesis
# records on the four partition instances is dropped before the netlist is read.
synth-top:
	$(ORFS_TOP) $(TOP_RESULTS)/1_2_yosys.v
	! grep -q 'mtd_beam *#(' $(TOP_RESULTS)/1_2_yosys.v || \
		perl -0pi -e 's/\bmtd_beam\s*#\((?:[^()]|\([^()]*\))*\)\s*/mtd_beam /g' $(TOP_RESULTS)/1_2_yosys.v
	$(ORFS_TOP) synth

floorplan-top: $(VIEWS)/base/mtd_beam.lef synth-top
	$(ORFS_TOP) floorplan

place-top: floorplan-top
	$(ORFS_TOP) place

# The first global route proves pin access at the turned banks, so it runs without the flow's
# repair after routing. It starts from the placed top and does not call place-top, whose netlist
# edit would date every later stage and have them all run again.
groute-top:
	$(ORFS_TOP) cts
	$(ORFS_TOP) grt SKIP_INCREMENTAL_REPAIR=1

# The stages after placement run by name, one at a time, so that the dates of rewritten
# partition views alone do not send the top back to its floorplan. A clean build takes the routed
# top's database rule below.
cts-top:
	$(ORFS_TOP) do-cts

route-top:
	$(ORFS_TOP) do-route

final-top: $(ECO_RESULTS)/6_final.odb
	$(ORFS_TOP) do-finish do-gds

$(TOP_RESULTS)/6_final.odb: $(VIEWS)/base/mtd_beam.lef $(ECO_RESULTS)/6_final.odb
	$(MAKE) synth-top
	$(ORFS_TOP) finish

# post-route repair of the top on sign-off's parasitics, as for the partition; its GDS takes the
# repaired partition
TOP_ECO_RESULTS = $(BUILD)/yuhina_mtd/results/ihp-sg13g2/yuhina_mtd/$(ECO_VARIANT)
ORFS_TOP_ECO = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/yuhina_mtd/config.mk \
	WORK_HOME=$(BUILD)/yuhina_mtd NUM_CORES=$(TOP_ECO_THREADS) FLOW_VARIANT=$(ECO_VARIANT)

eco-top: $(TOP_ECO_RESULTS)/6_final.odb

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_final.odb flow/scripts/eco.tcl $(ECO_RESULTS)/6_final.odb $(VIEWS)/mtd_beam.lef \
		| $(BENCH_TREE)/.laid
	signoff run signoff/yuhina_mtd.toml -D variant=$(TOP_VARIANT) --only parasitics --out $(CHECKS)/eco_top_parasitics
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_ECO_RESULTS)/1_2_yosys.v
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_0_eco_in.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_0_eco_in.sdc
	$(ORFS_TOP_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_PARASITICS=$(CHECKS)/eco_top_parasitics/parasitics
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(ORFS_TOP_ECO) do-6_report do-gds

timing-top:
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=$(REPORT_SOURCE)_timing \
		REPORT_SOURCE=$(REPORT_SOURCE)

# hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode
# and the final database
HANDOFF := $(BUILD)/handoff

handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/mtd_beam $(HANDOFF)/yuhina_mtd
	for corner in slow fast typ; do \
		$(ORFS_TOP_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
			ABSTRACT_SOURCE=6_final ABSTRACT_DIR=$(HANDOFF)/yuhina_mtd CORNERS=$$corner \
			ABSTRACT_SPEF=$(CHECKS)/signoff_top/parasitics || exit 1; \
	done
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_RESULTS)/6_final.v $(TOP_ECO_RESULTS)/6_final.odb $(HANDOFF)/yuhina_mtd/
	cp $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.odb $(VIEWS)/mtd_beam* $(HANDOFF)/mtd_beam/
	cp $(CHECKS)/signoff_top/parasitics/*.spef $(HANDOFF)/yuhina_mtd/
	cp $(CHECKS)/signoff_beam/parasitics/*.spef $(HANDOFF)/mtd_beam/
	cp sdc/yuhina_mtd_*.sdc $(HANDOFF)/yuhina_mtd/
	cp sdc/mtd_beam_*.sdc $(HANDOFF)/mtd_beam/

# layout pictures of the routed levels, from the flow's final reports
BEAM_REPORTS = $(BUILD)/mtd_beam/reports/ihp-sg13g2/mtd_beam/$(ECO_VARIANT)
TOP_REPORTS = $(BUILD)/yuhina_mtd/reports/ihp-sg13g2/yuhina_mtd/$(ECO_VARIANT)

pictures:
	convert $(BEAM_REPORTS)/final_routing.webp.png -resize 1200x -colors 64 -strip runs/mtd_beam_routed.png
	convert $(TOP_REPORTS)/final_routing.webp.png -resize 900x -colors 64 -strip runs/yuhina_mtd_routed.png

# feed points of the top's supplies for sign-off, from its final database
supply-sources:
	$(PYTHON_EXE) scripts/supply_sources.py $(TOP_ECO_RESULTS)/6_final.odb signoff/yuhina_mtd_supply.toml

# floorplan and scan targets of the placed levels
check-floorplan:
	$(PYTHON_EXE) scripts/check_floorplan.py

clean-beam:
	$(ORFS_BEAM) clean_all

clean-top:
	$(ORFS_TOP) clean_all

include checks.mk
include tests/scan_shift/scan.mk
