# Mashamo-MET build

SHELL := /bin/bash
THREADS ?= 8
CONFIG := signoff/mashamo_met.toml
BUILD := build

.PHONY: all cases bench mutants early ci signoff lint

all: signoff

# Regenerate the bench's case files from the reference model
cases:
	python3 model/gen_cases.py
	python3 model/gen_los_case.py
	python3 model/gen_los_case.py los_wide_window
	python3 model/gen_refl_case.py refl_one
	python3 model/gen_refl_case.py refl_l5_between
	python3 model/gen_refl_case.py refl_pull

# Count the noisy one-reflection records where the fit meets its bounds wherever a two-ray least-squares
# fit does; it fails while any such record is missed
.PHONY: fit-census
fit-census:
	python3 model/fit_census.py --jobs $(THREADS) --misses

# Lint the RTL
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_,1P_256x16_c2_bm_bist.v 1P_256x32_c2_bm_bist.v 2P_256x32_c2_bm_bist.v 1P_core_behavioral_bm_bist.v 2P_core_behavioral_bm_bist_ideal.v)
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINMISSING \
	  --timescale 1ns/1ps --top-module met_core $(KIT_MODELS)/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell.v $(SRAM_MODELS) flow/bondpad_70x70.v \
	  $$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Run the bench on the RTL, with mutants once the bench passes
bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Run the testbench's refl_pull test, a reflection close to in phase, on the RTL; it fails while the fit
# misses the bounds on any of its checked signals
REFL_PULL_BUILD := $(BUILD)/refl_pull
IO_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
.PHONY: refl-pull
refl-pull:
	mkdir -p $(REFL_PULL_BUILD)
	@echo "refl-pull: building the testbench with Verilator"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN -DFUNCTIONAL -DUNIT_DELAY= --build-jobs $(THREADS) --top-module mashamo_met_tb \
	  --Mdir $(REFL_PULL_BUILD)/obj -o bench $(KIT_MODELS)/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell.v $(SRAM_MODELS) $(IO_MODELS) \
	  flow/bondpad_70x70.v $$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  tb/mashamo_met_tb.sv > $(REFL_PULL_BUILD)/build.log 2>&1 || { tail -20 $(REFL_PULL_BUILD)/build.log; exit 1; }
	@echo "refl-pull: running +test=refl_pull"
	$(REFL_PULL_BUILD)/obj/bench +test=refl_pull +seed=13 +period_ns=7.405 > $(REFL_PULL_BUILD)/run.log 2>&1; \
	    grep -E "BENCH|signal [0-9]" $(REFL_PULL_BUILD)/run.log; \
	    ! grep -q "BENCH FAIL" $(REFL_PULL_BUILD)/run.log && test "$$(tail -1 $(REFL_PULL_BUILD)/run.log)" = "BENCH PASS"

# Prove the divider multicycle path of the func constraints, and see the proof fail on a divider that
# steps in the cycle after a start
FORMAL_BUILD := $(BUILD)/formal
.PHONY: proof proof-bad
proof:
	sby -f -d $(FORMAL_BUILD)/divider_multicycle_proof formal/divider_multicycle.sby proof

proof-bad:
	mkdir -p $(FORMAL_BUILD)/bad
	patch -s -o - rtl/est_divider.sv tests/cases/divider_multicycle_bad/start_skips_compare.patch > $(FORMAL_BUILD)/bad/est_divider.sv
	sby -f -d $(FORMAL_BUILD)/divider_multicycle_bad formal/divider_multicycle.sby bad
	grep -q "^FAIL" $(FORMAL_BUILD)/divider_multicycle_bad/status && echo "proof-bad: the proof fails on the bad divider, as it must"

# Sample-domain reset against every clock phase, with the clear path delayed (unit bench, Icarus)
.PHONY: smp-reset
smp-reset:
	python3 scripts/sim_smp_reset.py

# Judge constraints on the placed and stitched database
early: stitch
	signoff run $(CONFIG) -j $(THREADS) --early $(FLOW_BUILD)/stitch.odb --out $(BUILD)/signoff/early

include flow/flow.mk
include flow/gds.mk

# Everything that CI runs
ci:
	bash .ci/run

# Full sign-off from a clean checkout: the flow to the sealed GDS, the hand-off views, the sign-off command
# and the project's own checks, which all run even when one fails
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_OUT := $(BUILD)/signoff/mashamo_met
SIGNOFF_ARGS ?=
# The netlist simulations run beside the sign-off command, each on one core, and print when it has finished.
signoff: gds handoff check-final
	@status=0; \
	$(MAKE) --no-print-directory proof || status=1; \
	$(MAKE) --no-print-directory smp-reset || status=1; \
	mkdir -p $(BUILD)/own_checks; \
	python3 scripts/sim_four_state.py $(FLOW_BUILD)/final.v > $(BUILD)/own_checks/four_state.log 2>&1 & four_state=$$!; \
	python3 scripts/sim_scan_shift.py $(FLOW_BUILD)/final.v $(FLOW_BUILD)/scan_chains.json --out $(BUILD)/scan_shift \
	    > $(BUILD)/own_checks/scan_shift.log 2>&1 & scan_shift=$$!; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	python3 scripts/check_current_density.py $(SIGNOFF_OUT) || status=1; \
	wait $$four_state || status=1; \
	cat $(BUILD)/own_checks/four_state.log; \
	wait $$scan_shift || status=1; \
	cat $(BUILD)/own_checks/scan_shift.log; \
	exit $$status

# Pad list and board timing sheet, generated from the final database and the sign-off report
# RUN and COMMIT name the run and its commit in the sheet, for example RUN="clean run 11" COMMIT=abc1234.
.PHONY: pad-sheet
pad-sheet:
	@test -n "$(RUN)" -a -n "$(COMMIT)" || { echo "pad-sheet: give RUN and COMMIT"; exit 1; }
	python3 scripts/pad_sheet.py --odb $(FLOW_BUILD)/final.odb --signoff $(SIGNOFF_OUT) --run "$(RUN)" --commit $(COMMIT)
