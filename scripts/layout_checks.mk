# Qeshm-UBD layout checks

LAYOUT_CHECKS_MK := $(lastword $(MAKEFILE_LIST))
TOP ?= qeshm_ubd
BUILD ?= build
FLOW_OUT ?= $(BUILD)/$(TOP)
LAYOUT_DB ?= $(FLOW_OUT)/final.odb
LAYOUT_CHECK_DIR ?= $(BUILD)/checks
LAYOUT_CHECK_THREADS ?= 2
LAYOUT_CHECK_TIMEOUT ?= 1800
LAYOUT_CASE ?=

# Extracted parasitics for the clock slew check, one SPEF a corner (slow.spef, typ.spef, fast.spef); empty to estimate
CLOCK_SPEF_DIR ?=
CLOCK_CORNERS := SS TT FF
CLOCK_MODES := func shift

# Instance names that repair_timing gives the hold buffers it inserts
HOLD_CELL_PATTERN ?= hold[0-9]*

LAYOUT_CHECKS := clock_slew slvt_share hold_cell_area utilization m7_tracks
CLOCK_RUNS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(corner)_$(mode)))
LAYOUT_CHECK_ENV = env TOP=$(TOP) OUT_DIR=$(FLOW_OUT) LAYOUT_DB=$(LAYOUT_DB) LAYOUT_CASE=$(LAYOUT_CASE) \
	LAYOUT_CHECK_THREADS=$(LAYOUT_CHECK_THREADS) LAYOUT_CHECK_TIMEOUT=$(LAYOUT_CHECK_TIMEOUT) \
	CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) HOLD_CELL_PATTERN='$(HOLD_CELL_PATTERN)'
LAYOUT_RUN = $(LAYOUT_CHECK_ENV) scripts/layout_checks/run_check.sh
LAYOUT_MAKE = $(MAKE) --no-print-directory -f $(LAYOUT_CHECKS_MK) TOP=$(TOP) BUILD=$(BUILD) FLOW_OUT=$(FLOW_OUT) \
	LAYOUT_DB=$(LAYOUT_DB) LAYOUT_CHECK_THREADS=$(LAYOUT_CHECK_THREADS) LAYOUT_CHECK_TIMEOUT=$(LAYOUT_CHECK_TIMEOUT) \
	CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) HOLD_CELL_PATTERN='$(HOLD_CELL_PATTERN)'

LAYOUT_TARGETS := $(foreach check,$(LAYOUT_CHECKS),check-$(subst _,-,$(check)))

.PHONY: check-layout check-layout-bad $(LAYOUT_TARGETS) $(addsuffix -bad,$(LAYOUT_TARGETS))

# Run every check, then fail if any failed or could not run
check-layout:
	@failed=0; \
	for target in $(LAYOUT_TARGETS); do \
	  $(LAYOUT_MAKE) $$target LAYOUT_CHECK_DIR=$(LAYOUT_CHECK_DIR) || failed=$$((failed + 1)); \
	done; \
	echo "check-layout: results in $(LAYOUT_CHECK_DIR)"; \
	for check in $(LAYOUT_CHECKS); do \
	  head -1 $(LAYOUT_CHECK_DIR)/$$check.txt 2>/dev/null || echo "FAIL $$check: no result"; \
	done; \
	echo "check-layout: $$failed of $(words $(LAYOUT_CHECKS)) checks failed"; \
	test $$failed -eq 0

# Show every check failing on its own broken database
check-layout-bad:
	@failed=0; \
	for target in $(LAYOUT_TARGETS); do \
	  $(LAYOUT_MAKE) $$target-bad LAYOUT_CHECK_DIR=$(LAYOUT_CHECK_DIR) || failed=$$((failed + 1)); \
	done; \
	echo "check-layout-bad: $$failed of $(words $(LAYOUT_CHECKS)) checks did not fail on their bad case"; \
	test $$failed -eq 0

# Pass only when the check fails on its bad case, and fails by measuring rather than by not running
$(addsuffix -bad,$(LAYOUT_TARGETS)):
	@check=$(subst -,_,$(@:check-%-bad=%)); \
	$(LAYOUT_MAKE) $(@:-bad=) LAYOUT_CHECK_DIR=$(LAYOUT_CHECK_DIR)/bad LAYOUT_CASE=tests/cases/layout_checks_$${check}_bad.tcl; \
	verdict=$$(head -1 $(LAYOUT_CHECK_DIR)/bad/$$check.txt 2>/dev/null); \
	case "$$verdict" in \
	  "FAIL $$check: not run"*) echo "$@: $$check could not run on its bad case"; exit 1 ;; \
	  "FAIL $$check:"*) echo "$@: $$check failed on its bad case as it must" ;; \
	  *) echo "$@: $$check passed its bad case"; exit 1 ;; \
	esac

# Clock tree slew, one session for each corner and mode
check-clock-slew: $(addprefix clock-slew-,$(CLOCK_RUNS))
	@scripts/layout_checks/clock_slew_summary.sh $(LAYOUT_CHECK_DIR)/clock_slew.txt \
	  $(patsubst %,$(LAYOUT_CHECK_DIR)/clock_slew/%.txt,$(CLOCK_RUNS))

clock-slew-%:
	@CLOCK_CORNER=$(word 1,$(subst _, ,$*)) CLOCK_MODE=$(word 2,$(subst _, ,$*)) \
	  $(LAYOUT_RUN) "clock_slew $(subst _, ,$*)" $(LAYOUT_CHECK_DIR)/clock_slew/$*.txt scripts/layout_checks/clock_slew.tcl || true

$(filter-out check-clock-slew,$(LAYOUT_TARGETS)):
	@$(LAYOUT_RUN) $(subst -,_,$(@:check-%=%)) $(LAYOUT_CHECK_DIR)/$(subst -,_,$(@:check-%=%)).txt \
	  scripts/layout_checks/$(subst -,_,$(@:check-%=%)).tcl
