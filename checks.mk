# test command and sign-off runs

CHECKS := $(BUILD)/checks

# Within make signoff, the top's BIST drop, which takes the partition's power from its run, and the project's
# checks of the final databases wait for the runs that they read,
# also when make runs its parts side by side; alone, each reads what the build holds.
SIGNOFF_GOAL = $(filter signoff,$(MAKECMDGOALS))
SIGNOFF_JOBS ?= $(THREADS)

# jobs of each function run; CI runs both side by side and splits its cores between them
FUNCTION_TOP_JOBS ?= $(SIGNOFF_JOBS)
FUNCTION_BEAM_JOBS ?= $(SIGNOFF_JOBS)

.PHONY: ci model-test reset-check bist-fault-test bist-all-test function-beam function-beam-ci function-top early-beam early-top
.PHONY: supply-beam floorplan-beam-check signoff signoff-beam signoff-top ir-bist-beam ir-bist-top flat-timing floorplan-final-check
.PHONY: gating-test macro-pins antenna-gds antenna-gds-test

# The partition's mutant check runs in make function-beam and its sign-off run, which keeps CI short.
ci: model-test reset-check bist-fault-test bist-all-test credit-hold-test function-top function-beam-ci early-beam \
	early-top supply-beam floorplan-beam-check gating-test antenna-gds-test

# the project's bench: the released bench and cases with bench/bench.patch, under BENCH_TREE
.PHONY: bench-tree credit-hold-test

bench-tree: $(BENCH_TREE)/.laid

$(BENCH_TREE)/.laid: bench/bench.patch scripts/bench_tree.sh $(shell find tb tests/cases -type f)
	scripts/bench_tree.sh $(BENCH_TREE)
	touch $@

model-test:
	python3 -m pytest model -q

reset-check:
	tests/reset_xcheck/run

bist-fault-test:
	TB_OUT=$(CHECKS)/bist_faults tests/bist_faults/run

bist-all-test:
	TB_OUT=$(CHECKS)/bist_all tests/bist_all/run

# the partition alone at its shortest pulse intervals, with the detection link held
credit-hold-test:
	TB_OUT=$(CHECKS)/credit_hold tests/credit_hold/run

# bench, coverage and mutants on the RTL; a failing item that is not in signoff/pending fails the target
function-top: bench-tree
	signoff run signoff/yuhina_mtd.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_TOP_JOBS) --out $(CHECKS)/function_top

function-beam: bench-tree
	signoff run signoff/mtd_beam.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_BEAM_JOBS) --out $(CHECKS)/function_beam

function-beam-ci: bench-tree
	signoff run signoff/mtd_beam.toml --only lock,design,bench,coverage -j $(FUNCTION_BEAM_JOBS) --out $(CHECKS)/function_beam

# constraints and taps of the placed partition and of the synthesized top
early-beam: place-beam bench-tree
	signoff run signoff/mtd_beam.toml -D variant=base --early $(BEAM_RESULTS)/3_place.odb --out $(CHECKS)/early_beam

# the top's netlist alone, since its floorplan needs the partition's views
early-top: bench-tree
	$(ORFS_TOP) $(TOP_RESULTS)/1_2_yosys.v
	! grep -q 'mtd_beam *#(' $(TOP_RESULTS)/1_2_yosys.v || \
		perl -0pi -e 's/\bmtd_beam\s*#\((?:[^()]|\([^()]*\))*\)\s*/mtd_beam /g' $(TOP_RESULTS)/1_2_yosys.v
	signoff run signoff/yuhina_mtd.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CHECKS)/early_top

# mode changes through the clock gates, on the synthesized netlists of both levels
# It waits for the targets that synthesize them, so that no two recipes run the same flow step.
gating-test: $(if $(SIGNOFF_GOAL),eco-beam eco-top,place-beam early-top)
	GATING_OUT=$(CHECKS)/gating GATING_BEAM_NETLIST=$(BEAM_RESULTS)/1_2_yosys.v GATING_TOP_NETLIST=$(TOP_RESULTS)/1_2_yosys.v \
		tests/gating/run

supply-beam: place-beam
	CHECK_DB=$(BEAM_RESULTS)/3_place.odb openroad -exit -no_init scripts/check_supply.tcl

floorplan-beam-check: place-beam
	$(PYTHON_EXE) scripts/check_floorplan.py --levels mtd_beam

# every level to GDS, then the sign-off command and the project's own checks
# A level's sign-off run ends OPEN while items stand in signoff/pending, so the targets go on after it
# and each own check reports alone.
# SIGNOFF_FLAGS=--release makes them the release runs, which compare their figures with
# runs/signoff.csv instead of writing it.
SIGNOFF_FLAGS ?= --record

signoff-beam: eco-beam bench-tree
	signoff run signoff/mtd_beam.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(CHECKS)/signoff_beam

signoff-top: eco-top signoff-beam bench-tree
	signoff run signoff/yuhina_mtd.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(CHECKS)/signoff_top


# static drop with every macro under BIST
ir-bist-beam: eco-beam bench-tree
	signoff run signoff/mtd_beam_bist.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(CHECKS)/ir_bist_beam

ir-bist-top: eco-top bench-tree $(if $(SIGNOFF_GOAL),signoff-beam)
	signoff run signoff/yuhina_mtd_bist.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(CHECKS)/ir_bist_top

# flat timing of the top with its partitions, every mode at both corners
FLAT ?= $(CHECKS)/flat_timing
TOP_SIGNOFF ?= $(CHECKS)/signoff_top

flat-timing: $(if $(SIGNOFF_GOAL),signoff-beam signoff-top)
	@mkdir -p $(FLAT)
	@failed=0; \
	for mode in func shift bist; do \
		for corner in slow fast; do \
			FLAT_MODE=$$mode FLAT_CORNER=$$corner PROJECT_DIR=$(CURDIR) \
			TOP_OUT=$(TOP_SIGNOFF) BEAM_OUT=$(CHECKS)/signoff_beam FLAT_REPORTS=$(FLAT)/$$mode/$$corner \
				sta -no_init -exit scripts/flat_timing.tcl > $(FLAT)/$$mode.$$corner.log 2>&1 || failed=1; \
			grep -q "^FLAT $$mode $$corner setup" $(FLAT)/$$mode.$$corner.log || failed=1; \
			grep '^FLAT' $(FLAT)/$$mode.$$corner.log || echo "FLAT $$mode $$corner did not finish"; \
		done; \
	done; \
	exit $$failed

# cells on the macros' functional pins of both final databases
macro-pins: $(if $(SIGNOFF_GOAL),eco-beam eco-top)
	@mkdir -p $(CHECKS)
	CHECK_DB=$(ECO_RESULTS)/6_final.odb openroad -no_init -exit scripts/macro_pins.tcl > $(CHECKS)/macro_pins_beam.log 2>&1; \
		status=$$?; tail -5 $(CHECKS)/macro_pins_beam.log; test $$status -eq 0
	CHECK_DB=$(TOP_ECO_RESULTS)/6_final.odb openroad -no_init -exit scripts/macro_pins.tcl > $(CHECKS)/macro_pins_top.log 2>&1; \
		status=$$?; tail -5 $(CHECKS)/macro_pins_top.log; test $$status -eq 0

# antenna ratios of the top's GDS, which holds the partitions' and memories' layouts, under the
# kit's rule with a driver or diode counted only from the metal that joins it (scripts/antenna_gds.py);
# the test runs the same script on two small probe layouts, one of which must fail
ANTENNA_THREADS ?= 4

antenna-gds: $(if $(SIGNOFF_GOAL),eco-top)
	$(PYTHON_EXE) scripts/antenna_gds.py --gds $(TOP_ECO_RESULTS)/6_final.gds --top yuhina_mtd \
		--out $(CHECKS)/antenna_gds --threads $(ANTENNA_THREADS)

antenna-gds-test:
	TB_OUT=$(CHECKS)/antenna_gds_test tests/antenna_gds/run

# floorplan, utilization, channel and chain targets of the final databases
floorplan-final-check: $(if $(SIGNOFF_GOAL),eco-beam eco-top)
	$(PYTHON_EXE) scripts/check_floorplan.py --stage 6_final --variant $(ECO_VARIANT)

signoff: reset-check bist-fault-test bist-all-test credit-hold-test signoff-beam signoff-top ir-bist-beam ir-bist-top flat-timing floorplan-final-check \
	scan-shift-beam scan-shift-top gating-test macro-pins antenna-gds
