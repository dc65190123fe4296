# Qeshm-UBD build

SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP := qeshm_ubd
CONFIG := signoff/$(TOP).toml
BUILD := build
THREADS := 8

-include flow/flow.mk
-include flow/views.mk
-include flow/revision_b.mk
-include model/model.mk
-include scripts/sim_checks.mk
-include scripts/layout_checks.mk
-include scripts/clock_gating.mk
-include formal/formal.mk
-include scripts/ir_check/ir_check.mk
-include scripts/b_margins/b_margins.mk
-include scripts/b_checks.mk

.PHONY: help check-tools bench function early ci model signoff own-checks

PLACED := $(BUILD)/$(TOP)/5_place_global.odb

help:
	@echo "make ci        what CI runs: bench, mutants and coverage, the formal proof, the flow through global placement, early sign-off, floorplan check"
	@echo "make bench     the testbench on the RTL through signoff (lock, design, bench)"
	@echo "make function  bench, mutants and coverage"
	@echo "make model     the Murphi models and the reference model's self-tests"
	@echo "make formal    the grant resolver's operation invariants (SBY) and a false claim that must fail"
	@echo "make place     the flow through placement"
	@echo "make final     the flow through detailed routing and fill"
	@echo "make signoff   revisions A and B to GDS and views, the whole sign-off run of each and the project's own checks"

# check the installed tools
check-tools:
	@for tool in signoff yosys openroad verilator iverilog python3; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools found"

bench: check-tools
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

function: check-tools
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

# constraints and taps on the placed database
early: check-tools
	signoff run $(CONFIG) --early $(PLACED)

ci: function
	$(MAKE) --no-print-directory formal
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory early

# The whole sign-off: revision A's layout to GDS and views, the sign-off command in every mode and the project's
# own checks, then revision B's ECO on A's final database, its views, sign-off and own checks. The checks run
# even when an earlier one fails, and the target fails if any does. SIGNOFF_ARGS=--record renews
# runs/signoff.csv from each run.
SIGNOFF_ARGS ?=
signoff: check-tools
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory gds abstract views
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory b-signoff || status=1; \
	exit $$status

# The project's own checks, each with its bad case, on the parasitics of the last sign-off run; a miss must be
# listed in signoff/pending by the check's name
own-checks:
	@mkdir -p $(BUILD)/checks/spef
	@for corner in slow:SS typ:TT fast:FF; do \
	  ln -sfn $(abspath $(BUILD))/signoff/$(TOP)/parasitics/$${corner#*:}.spef $(BUILD)/checks/spef/$${corner%%:*}.spef; \
	done
	CLOCK_SPEF_DIR=$(BUILD)/checks/spef scripts/own_checks.sh
