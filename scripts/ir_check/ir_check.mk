# Static IR drop check

IR_CHECK_MK := $(lastword $(MAKEFILE_LIST))
IR_CHECK_SCRIPT := $(dir $(IR_CHECK_MK))ir_check.tcl
TOP ?= qeshm_ubd
BUILD ?= build
IR_CHECK_DB ?= $(BUILD)/$(TOP)/final.odb
IR_CHECK_POWER ?= $(BUILD)/signoff/$(TOP)/power/instances.tsv
IR_CHECK_SOURCES ?= signoff/$(TOP).power.toml
IR_CHECK_DIR ?= $(BUILD)/checks/ir
IR_CHECK_THREADS ?= 2
IR_CHECK_TIMEOUT ?= 3600

# Feed points kept on each rail in the bad case
IR_CHECK_BAD_FEEDS ?= 1

IR_CHECK_RUN = IR_CHECK_DB=$(IR_CHECK_DB) IR_CHECK_POWER=$(IR_CHECK_POWER) IR_CHECK_SOURCES=$(IR_CHECK_SOURCES) \
	IR_CHECK_THREADS=$(IR_CHECK_THREADS) timeout $(IR_CHECK_TIMEOUT) openroad -exit -no_init $(IR_CHECK_SCRIPT)

.PHONY: ir-check ir-check-bad

# Record a run that stops without a verdict as failed
ir-check:
	@mkdir -p $(IR_CHECK_DIR)
	@rm -f $(IR_CHECK_DIR)/ir_check.txt
	@echo "ir_check: started on $(IR_CHECK_DB)"
	@IR_CHECK_DIR=$(IR_CHECK_DIR) IR_CHECK_FEEDS=$(IR_CHECK_FEEDS) $(IR_CHECK_RUN) 2>&1 \
	  | tee $(IR_CHECK_DIR)/ir_check.log | grep --line-buffered -E '^(PASS |FAIL )?ir_check[ :]'; \
	if ! head -1 $(IR_CHECK_DIR)/ir_check.txt 2>/dev/null | grep -qE '^(PASS|FAIL) ir_check:'; then \
	  grep -E '^(\[ERROR|Error)' $(IR_CHECK_DIR)/ir_check.log | tail -3; \
	  echo "FAIL ir_check: not run, stopped without a verdict, see $(IR_CHECK_DIR)/ir_check.log" \
	    | tee $(IR_CHECK_DIR)/ir_check.txt; \
	fi; \
	head -1 $(IR_CHECK_DIR)/ir_check.txt | grep -q '^PASS '

# Pass only when the check measures a failure with too few feed points
ir-check-bad:
	@$(MAKE) --no-print-directory -f $(IR_CHECK_MK) ir-check TOP=$(TOP) BUILD=$(BUILD) IR_CHECK_DB=$(IR_CHECK_DB) \
	  IR_CHECK_POWER=$(IR_CHECK_POWER) IR_CHECK_SOURCES=$(IR_CHECK_SOURCES) IR_CHECK_DIR=$(IR_CHECK_DIR)/bad \
	  IR_CHECK_FEEDS=$(IR_CHECK_BAD_FEEDS) || true
	@verdict=$$(head -1 $(IR_CHECK_DIR)/bad/ir_check.txt 2>/dev/null); \
	case "$$verdict" in \
	  "FAIL ir_check: not run"*) echo "$@: the check could not run on its bad case"; exit 1 ;; \
	  "FAIL ir_check:"*) echo "$@: the check failed on its bad case as it must" ;; \
	  *) echo "$@: the check passed its bad case"; exit 1 ;; \
	esac
