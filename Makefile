# Qeshm-UBD build

SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP := qeshm_ubd
CONFIG := signoff/$(TOP).toml
BUILD := build
THREADS := 8

-include flow/flow.mk
-include model/model.mk

.PHONY: help check-tools bench function early ci model

PLACED := $(BUILD)/$(TOP)/5_place_global.odb

help:
	@echo "make ci        what CI runs: function checks, flow through global placement, early sign-off, floorplan check"
	@echo "make bench     the testbench on the RTL through signoff (lock, design, bench)"
	@echo "make function  bench, mutants and coverage"
	@echo "make model     the Murphi models and the reference model's self-tests"
	@echo "make place     the flow through placement"

# check the installed tools
check-tools:
	@for tool in signoff yosys openroad verilator iverilog python3; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools found"

bench: check-tools
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

function: check-tools
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

# constraints and taps on the placed database
early: check-tools
	signoff run $(CONFIG) --early $(PLACED)

ci: bench
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory early
