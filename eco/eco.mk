# release 1.2: the coincidence-rule ECO on release 1.1's repaired top
# The frozen sources stay as they are. The patches of eco/ are applied to a copy under build/eco/src,
# which is synthesized with the project's synthesis script into the flow variant eco12; the changed
# logic is then brought into release 1.1's database, proved, placed and routed there.
ECO_SRC := $(BUILD)/eco/src
ECO12_VARIANT ?= eco12
ECO12_RESULTS = $(BUILD)/yuhina_mtd/results/ihp-sg13g2/yuhina_mtd/$(ECO12_VARIANT)
ECO12_LOGS = $(BUILD)/yuhina_mtd/logs/ihp-sg13g2/yuhina_mtd/$(ECO12_VARIANT)
ORFS_ECO12 = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/yuhina_mtd/config.mk \
	WORK_HOME=$(BUILD)/yuhina_mtd NUM_CORES=$(TOP_ECO_THREADS) FLOW_VARIANT=$(ECO12_VARIANT)
# The patched sources are listed by the shell when synthesis starts: make expands a whole recipe
# before its first line runs, so a make function would see an empty list in a clean build.
ECO12_SOURCES = $$(for d in common beam top; do ls $(ECO_SRC)/rtl/$$d/*.sv | LC_ALL=C sort; done | tr '\n' ' ')
ECO12_ROUNDS ?= 3
LIBERTY_SLOW = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco-src synth-eco12 edit-eco12 eco12

eco-src: $(ECO_SRC)/.laid

$(ECO_SRC)/.laid: eco/rtl.patch eco/bench.patch scripts/eco_tree.sh $(shell find rtl tb tests -type f)
	scripts/eco_tree.sh $(ECO_SRC)
	touch $@

synth-eco12: $(ECO12_RESULTS)/1_2_yosys.v

$(ECO12_RESULTS)/1_2_yosys.v: $(ECO_SRC)/.laid eco/rtl.patch $(shell find rtl -type f)
	$(ORFS_ECO12) VIEWS_DIR=$(VIEWS)/base VERILOG_FILES="$(ECO12_SOURCES)" $@
	perl -0pi -e 's/\bmtd_beam\s*#\((?:[^()]|\([^()]*\))*\)\s*/mtd_beam /g' $@

# the edit, proved by sign-off's equiv before anything is placed
# Registers whose change random simulation cannot show (an address decode that differs in one
# address) come back from the proof as different; their cones are then copied whole and the edit
# made again from the start database.
edit-eco12: $(ECO12_RESULTS)/6_0_edited.odb

$(ECO12_RESULTS)/6_0_edited.odb: $(ECO12_RESULTS)/1_2_yosys.v $(TOP_ECO_RESULTS)/6_final.odb flow/scripts/eco_patch.py
	cp $(TOP_ECO_RESULTS)/6_final.odb $(ECO12_RESULTS)/6_0_eco_in.odb
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(ECO12_RESULTS)/6_0_eco_in.sdc
	printf '%s\n' "read_liberty -lib $(LIBERTY_SLOW)" \
		"read_liberty -lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib" \
		"read_liberty -lib $(VIEWS)/mtd_beam_slow.lib" \
		"read_verilog $(ECO12_RESULTS)/1_2_yosys.v" "write_json $(ECO12_RESULTS)/1_2_yosys.json" > $(ECO12_RESULTS)/netlist_json.ys
	yosys -q -s $(ECO12_RESULTS)/netlist_json.ys
	rm -f $(ECO12_RESULTS)/eco_force.txt $@
	touch $(ECO12_RESULTS)/eco_force.txt
	for round in $$(seq 1 $(ECO12_ROUNDS)); do \
		ECO_LIBERTY=$(LIBERTY_SLOW) ECO_IN_DB=$(ECO12_RESULTS)/6_0_eco_in.odb \
		ECO_NETLIST_JSON=$(ECO12_RESULTS)/1_2_yosys.json ECO_FORCE=$(ECO12_RESULTS)/eco_force.txt \
		ECO_OUT_DB=$(ECO12_RESULTS)/6_0_edit_round.odb ECO_REPORT=$(ECO12_RESULTS)/eco_edit.txt \
		ECO_TOUCHED=$(ECO12_RESULTS)/eco_touched.txt ECO_START_CELLS=$(ECO12_RESULTS)/eco_start_cells.txt \
		ECO_START_NETS=$(ECO12_RESULTS)/eco_start_nets.txt ECO_SWEPT=$(ECO12_RESULTS)/eco_swept.txt \
			openroad -python -exit flow/scripts/eco_patch.py > $(ECO12_RESULTS)/eco_edit_$$round.log 2>&1 || exit 1; \
		grep -v '^added \|^removed \|^new data function ' $(ECO12_RESULTS)/eco_edit.txt; \
		if signoff run signoff/yuhina_mtd_eco.toml -D variant=$(ECO12_VARIANT) -D stage=6_0_edit_round --only equiv \
			-j $(SIGNOFF_JOBS) --out $(CHECKS)/eco12_equiv_edit; then \
			mv $(ECO12_RESULTS)/6_0_edit_round.odb $@; \
			echo "edit proved in round $$round"; \
			break; \
		fi; \
		cat $(CHECKS)/eco12_equiv_edit/equiv/points.txt >> $(ECO12_RESULTS)/eco_force.txt; \
	done; \
	test -f $@

# placement, repair and routing of the edit, then the flow's reports and GDS
eco12: $(ECO12_RESULTS)/6_final.odb

ECO12_STEP_VARS = ECO_PARASITICS=$(ECO12_PARASITICS) ECO_TOUCHED=$(ECO12_RESULTS)/eco_touched.txt \
	ECO_START_CELLS=$(ECO12_RESULTS)/eco_start_cells.txt ECO_START_NETS=$(ECO12_RESULTS)/eco_start_nets.txt \
	ECO_SWEPT=$(ECO12_RESULTS)/eco_swept.txt ECO_FILL_WINDOW=20 ECO_SIZE_MARGIN=1.0 \
	ECO_REPAIR_SETUP_MARGIN=$(ECO12_REPAIR_SETUP_MARGIN) ECO_REPAIR_SLEW_MARGIN=$(ECO12_REPAIR_SLEW_MARGIN) \
	ECO_UNTAP_SLACK=$(ECO12_UNTAP_SLACK) ECO_UNTAP_KEEP=$(ECO12_UNTAP_KEEP)
ECO12_REPAIR_SETUP_MARGIN ?= 0.1
ECO12_REPAIR_SLEW_MARGIN ?= 10
ECO12_UNTAP_SLACK ?= 0.1
ECO12_UNTAP_KEEP ?= 0.3

# sign-off's parasitics of release 1.1's top, for the timing of the cells that the ECO keeps
ECO12_PARASITICS = $(CHECKS)/eco12_parasitics/parasitics

$(ECO12_PARASITICS)/slow_1p08V_125C.spef: $(TOP_ECO_RESULTS)/6_final.odb
	signoff run signoff/yuhina_mtd.toml -D variant=$(ECO_VARIANT) --only parasitics --out $(CHECKS)/eco12_parasitics

# each phase writes a database of its own, so that a stopped run goes on from the last one; a phase
# that ends on a signal runs once more on the same input (scripts/eco_crash_retry.sh)
$(ECO12_RESULTS)/6_0_placed.odb: $(ECO12_RESULTS)/6_0_edited.odb flow/scripts/eco_functional.tcl \
		$(ECO12_PARASITICS)/slow_1p08V_125C.spef
	scripts/eco_crash_retry.sh $(ECO12_LOGS)/6_0_eco_place.log \
		$(ORFS_ECO12) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_functional.tcl RUN_LOG_NAME_STEM=6_0_eco_place \
		ECO_PHASE=place $(ECO12_STEP_VARS)

$(ECO12_RESULTS)/6_0_routed.odb: $(ECO12_RESULTS)/6_0_placed.odb
	scripts/eco_crash_retry.sh $(ECO12_LOGS)/6_0_eco_route.log \
		$(ORFS_ECO12) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_functional.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
		ECO_PHASE=route $(ECO12_STEP_VARS)

# repair round $(1) on sign-off's parasitics of the database $(2)
define eco12_repair_round
$$(ECO12_RESULTS)/6_0_repair_$(1).odb: $$(ECO12_RESULTS)/$(2).odb
	signoff run signoff/yuhina_mtd_eco.toml -D variant=$$(ECO12_VARIANT) -D stage=$(2) --only parasitics \
		--out $$(CHECKS)/$$(ECO12_VARIANT)_parasitics_$(1)
	scripts/eco_crash_retry.sh $$(ECO12_LOGS)/6_0_eco_repair_$(1).log \
		$$(ORFS_ECO12) run RUN_SCRIPT=$$(CURDIR)/flow/scripts/eco_functional.tcl RUN_LOG_NAME_STEM=6_0_eco_repair_$(1) \
		ECO_PHASE=repair ECO_ROUND=$(1) $$(ECO12_STEP_VARS) \
		ECO_ROUTED_PARASITICS=$$(CHECKS)/$$(ECO12_VARIANT)_parasitics_$(1)/parasitics
endef
$(eval $(call eco12_repair_round,1,6_0_routed))
$(eval $(call eco12_repair_round,2,6_0_repair_1))
$(eval $(call eco12_repair_round,3,6_0_repair_2))

$(ECO12_RESULTS)/6_final.odb: $(ECO12_RESULTS)/6_0_repair_3.odb
	scripts/eco_crash_retry.sh $(ECO12_LOGS)/6_0_eco_fill.log \
		$(ORFS_ECO12) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_functional.tcl RUN_LOG_NAME_STEM=6_0_eco_fill \
		ECO_PHASE=fill ECO_ROUND=3 $(ECO12_STEP_VARS)
	cp $(ECO12_RESULTS)/6_1_fill.sdc $(ECO12_RESULTS)/6_final.sdc
	$(ORFS_ECO12) do-6_report do-gds

# sign-off of the ECO and the project's own checks of its database
ECO12_CHECKS = $(CHECKS)/eco12

.PHONY: function-eco12 signoff-eco12 ir-bist-eco12 flat-timing-eco12 scan-shift-eco12 macro-pins-eco12 floorplan-eco12-check
.PHONY: reset-check-eco12 gating-test-eco12 power-eco12

# the four-state reset check on the patched RTL, and the gate-level mode changes on its synthesis
reset-check-eco12: eco-src
	$(ECO_SRC)/tests/reset_xcheck/run

gating-test-eco12: $(ECO12_RESULTS)/1_2_yosys.v $(if $(SIGNOFF_GOAL),eco-beam,place-beam)
	GATING_OUT=$(CHECKS)/gating_eco12 GATING_BEAM_NETLIST=$(BEAM_RESULTS)/1_2_yosys.v GATING_TOP_NETLIST=$< \
		tests/gating/run

# bench, coverage and mutants on the patched RTL (the planted faults run in the sign-off run)
function-eco12: eco-src
	signoff run signoff/yuhina_mtd_eco.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_TOP_JOBS) \
		--out $(CHECKS)/function_eco12

signoff-eco12: eco12 eco-src $(if $(SIGNOFF_GOAL),signoff-beam)
	signoff run signoff/yuhina_mtd_eco.toml -D variant=$(ECO12_VARIANT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
		--out $(CHECKS)/signoff_eco12

ir-bist-eco12: eco12 $(if $(SIGNOFF_GOAL),signoff-beam)
	signoff run signoff/yuhina_mtd_eco_bist.toml -D variant=$(ECO12_VARIANT) --only power,ir -j $(SIGNOFF_JOBS) \
		--out $(CHECKS)/ir_bist_eco12

flat-timing-eco12: $(if $(SIGNOFF_GOAL),signoff-beam signoff-eco12)
	$(MAKE) flat-timing FLAT=$(CHECKS)/flat_timing_eco12 TOP_SIGNOFF=$(CHECKS)/signoff_eco12

scan-shift-eco12: eco12
	SCAN_DB=$(ECO12_RESULTS)/6_final.odb SCAN_OUT=$(BUILD)/scan_shift/eco12 $(PYTHON_EXE) tests/scan_shift/run top

macro-pins-eco12: eco12
	@mkdir -p $(CHECKS)
	CHECK_DB=$(ECO12_RESULTS)/6_final.odb openroad -no_init -exit scripts/macro_pins.tcl > $(CHECKS)/macro_pins_eco12.log 2>&1; \
		status=$$?; tail -5 $(CHECKS)/macro_pins_eco12.log; test $$status -eq 0

floorplan-eco12-check: eco12
	$(PYTHON_EXE) scripts/check_floorplan.py --stage 6_final --variant $(ECO12_VARIANT) --levels yuhina_mtd

# power in both modes against release 1.1's figures plus the new cells' own draw
# (runs/release-1.1.rst: 56.29 mW in func, 144.07 mW in bist)
power-eco12: $(if $(SIGNOFF_GOAL),signoff-eco12 ir-bist-eco12)
	openroad -python -exit scripts/eco_power.py $(TOP_ECO_RESULTS)/6_final.odb $(ECO12_RESULTS)/6_final.odb \
		$(CHECKS)/signoff_eco12 56.29 func
	openroad -python -exit scripts/eco_power.py $(TOP_ECO_RESULTS)/6_final.odb $(ECO12_RESULTS)/6_final.odb \
		$(CHECKS)/ir_bist_eco12 144.07 bist

signoff: power-eco12 signoff-eco12 ir-bist-eco12 flat-timing-eco12 scan-shift-eco12 macro-pins-eco12 floorplan-eco12-check \
	reset-check-eco12 gating-test-eco12
