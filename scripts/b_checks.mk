# Qeshm-UBD own checks on revision B

B_CHECKS_MK := $(lastword $(MAKEFILE_LIST))
TOP ?= qeshm_ubd
BUILD ?= build
B_OUT ?= $(BUILD)/$(TOP)_b
B_LAYOUT_DB ?= $(B_OUT)/final.odb
B_SIGNOFF ?= $(BUILD)/signoff/$(TOP)_b
B_PARASITICS ?= $(B_SIGNOFF)/parasitics
B_CHECK_DIR ?= $(BUILD)/checks_b

# Compare against the database that revision B was built from
FROZEN_REFERENCE_DB ?= $(or $(B_FROM),$(BUILD)/$(TOP)/final.odb)
FROZEN_LAYOUT_BAD_CASES ?= tests/cases/layout_checks_frozen_layout_macro_bad.tcl \
	tests/cases/layout_checks_frozen_layout_strap_bad.tcl

# Extracted parasitics for the clock slew check, linked from B's sign-off run unless another folder is given
B_CLOCK_SPEF_DIR ?= $(B_CHECK_DIR)/spef

# Every target below runs revision A's check on revision B, with its results under B_CHECK_DIR
B_SIM_MAKE = $(MAKE) --no-print-directory -f scripts/sim_checks.mk TOP=$(TOP) BUILD=$(BUILD) FLOW_OUT=$(B_OUT) \
	CHECKS_DIR=$(B_CHECK_DIR)
B_LAYOUT_MAKE = $(MAKE) --no-print-directory -f scripts/layout_checks.mk TOP=$(TOP) BUILD=$(BUILD) FLOW_OUT=$(B_OUT) \
	LAYOUT_DB=$(B_LAYOUT_DB) LAYOUT_CHECK_DIR=$(B_CHECK_DIR) CLOCK_SPEF_DIR=$(B_CLOCK_SPEF_DIR)
B_IR_MAKE = $(MAKE) --no-print-directory -f scripts/ir_check/ir_check.mk TOP=$(TOP) BUILD=$(BUILD) \
	IR_CHECK_DB=$(B_LAYOUT_DB) IR_CHECK_POWER=$(B_SIGNOFF)/power/instances.tsv \
	IR_CHECK_SOURCES=signoff/$(TOP).power.toml IR_CHECK_DIR=$(B_CHECK_DIR)/ir
B_FROZEN_RUN = env TOP=$(TOP) OUT_DIR=$(B_OUT) LAYOUT_DB=$(B_LAYOUT_DB) FROZEN_REFERENCE_DB=$(FROZEN_REFERENCE_DB) \
	LAYOUT_CASE=$(1) LAYOUT_CHECK_THREADS=$(or $(LAYOUT_CHECK_THREADS),2) LAYOUT_CHECK_TIMEOUT=$(or $(LAYOUT_CHECK_TIMEOUT),1800) \
	scripts/layout_checks/run_check.sh frozen_layout

B_SIM_TARGETS := check-reset check-scan-shift
B_LAYOUT_TARGETS := check-clock-slew check-slvt-share check-hold-cell-area check-utilization check-m7-tracks
B_TARGETS := $(addprefix b-,$(B_SIM_TARGETS) $(B_LAYOUT_TARGETS) ir-check check-frozen-layout)

.PHONY: own-checks-b $(B_TARGETS) $(addsuffix -bad,$(B_TARGETS))

# Revision B's own checks, each with its bad case; a miss must be listed in signoff/pending as b_ and the check's name
own-checks-b:
	@mkdir -p $(B_CHECK_DIR)
	@if [ "$(B_CLOCK_SPEF_DIR)" = "$(B_CHECK_DIR)/spef" ]; then \
	  mkdir -p $(B_CLOCK_SPEF_DIR); \
	  for corner in slow:SS typ:TT fast:FF; do \
	    ln -sfn $(abspath $(B_PARASITICS))/$${corner#*:}.spef $(B_CLOCK_SPEF_DIR)/$${corner%%:*}.spef; \
	  done; \
	fi
	@echo "own checks on $(B_LAYOUT_DB), clock parasitics from $(B_CLOCK_SPEF_DIR)"
	CHECKS_LOG=$(B_CHECK_DIR)/logs CHECK_MAKEFILE=$(B_CHECKS_MK) CHECK_TARGET_PREFIX=b- CHECK_KEY_PREFIX=b_ \
	  EXTRA_CHECKS=frozen_layout:check-frozen-layout scripts/own_checks.sh

# Simulation checks: the reset check reads the RTL, which revision B keeps, and the scan check reads B's netlist
$(addprefix b-,$(B_SIM_TARGETS)) $(addsuffix -bad,$(addprefix b-,$(B_SIM_TARGETS))):
	@$(B_SIM_MAKE) $(@:b-%=%)

$(addprefix b-,$(B_LAYOUT_TARGETS)) $(addsuffix -bad,$(addprefix b-,$(B_LAYOUT_TARGETS))):
	@$(B_LAYOUT_MAKE) $(@:b-%=%)

# Instance powers come from B's own sign-off run, since the ECO's new cells have none in A's
b-ir-check b-ir-check-bad:
	@$(B_IR_MAKE) $(@:b-%=%)

# Macros and supply wiring against revision A
b-check-frozen-layout:
	@$(call B_FROZEN_RUN,) $(B_CHECK_DIR)/frozen_layout.txt scripts/layout_checks/frozen_layout.tcl

# Pass only when the check fails on every bad case, and fails by measuring rather than by not running
b-check-frozen-layout-bad:
	@failed=0; \
	for case in $(FROZEN_LAYOUT_BAD_CASES); do \
	  result=$(B_CHECK_DIR)/bad/$$(basename $$case .tcl).txt; \
	  $(call B_FROZEN_RUN,$$case) $$result scripts/layout_checks/frozen_layout.tcl; \
	  verdict=$$(head -1 $$result 2>/dev/null); \
	  case "$$verdict" in \
	    "FAIL frozen_layout: not run"*) echo "$@: frozen_layout could not run on $$case"; failed=1 ;; \
	    "FAIL frozen_layout:"*) echo "$@: frozen_layout failed on $$case as it must" ;; \
	    *) echo "$@: frozen_layout passed $$case"; failed=1 ;; \
	  esac; \
	done; \
	test $$failed -eq 0
