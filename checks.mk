# test command and sign-off runs

CHECKS := $(BUILD)/checks
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: ci model-test reset-check bist-fault-test function-beam function-top early-beam early-top
.PHONY: supply-beam floorplan-beam-check signoff signoff-beam signoff-top

ci: model-test reset-check bist-fault-test function-top function-beam early-beam early-top supply-beam floorplan-beam-check

model-test:
	python3 -m pytest model -q

reset-check:
	tests/reset_xcheck/run

bist-fault-test:
	TB_OUT=$(CHECKS)/bist_faults tests/bist_faults/run

# bench and mutants on the RTL; a failing item that is not in signoff/pending fails the target
function-top:
	signoff run signoff/yuhina_mtd.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(CHECKS)/function_top

function-beam:
	signoff run signoff/mtd_beam.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(CHECKS)/function_beam

# constraints and taps of the placed partition and of the synthesized top
early-beam: place-beam
	signoff run signoff/mtd_beam.toml --early $(BEAM_RESULTS)/3_place.odb --out $(CHECKS)/early_beam

# the top's netlist alone, since its floorplan needs the partition's views
early-top:
	$(ORFS_TOP) $(TOP_RESULTS)/1_2_yosys.v
	perl -0pi -e 's/\bmtd_beam\s*#\((?:[^()]|\([^()]*\))*\)\s*/mtd_beam /g' $(TOP_RESULTS)/1_2_yosys.v
	signoff run signoff/yuhina_mtd.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CHECKS)/early_top

supply-beam: place-beam
	CHECK_DB=$(BEAM_RESULTS)/3_place.odb openroad -exit -no_init scripts/check_supply.tcl

floorplan-beam-check: place-beam
	$(PYTHON_EXE) scripts/check_floorplan.py

# every level to GDS, then the sign-off command and the project's own checks
signoff-beam:
	signoff run signoff/mtd_beam.toml -j $(SIGNOFF_JOBS) --out $(CHECKS)/signoff_beam

signoff-top: signoff-beam
	signoff run signoff/yuhina_mtd.toml -j $(SIGNOFF_JOBS) --out $(CHECKS)/signoff_top

signoff: reset-check bist-fault-test signoff-beam signoff-top
