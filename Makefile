# Mashamo-MET build

SHELL := /bin/bash
THREADS ?= 8
CONFIG := signoff/mashamo_met.toml
BUILD := build

.PHONY: all cases bench mutants early ci signoff lint model clean-signoff

all: signoff

# Regenerate the bench's case files from the reference model
cases:
	python3 model/gen_cases.py

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  $$(python3 scripts/design_files.py rtl) --top-module mashamo_met

# Run the bench on the RTL, with mutants once the bench passes
bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Judge constraints on the placed database
early: place
	signoff run $(CONFIG) -j $(THREADS) --early $(BUILD)/mashamo_met/place/place.odb --out $(BUILD)/signoff/early

include flow/flow.mk

# Everything that CI runs
ci:
	bash .ci/run

# Full sign-off from a clean checkout
signoff: final
	signoff run $(CONFIG) -j $(THREADS)
