# Protocol models and reference model

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
MODEL_BUILD ?= $(abspath $(MODEL_DIR)/../build/model)
RUMUR ?= rumur
MODEL_CFLAGS := -O2 -mcx16
MODEL_TIME_LIMIT := 300

# One verifier run: model file, run name, constant overrides, then the line
# that the log must contain
define murphi_run
	@mkdir -p $(MODEL_BUILD)
	@cp $(MODEL_DIR)/$(1) $(MODEL_BUILD)/$(2).m
	@for pair in $(3); do \
	  sed -i "s/^\(  $${pair%%=*}:\) [a-z0-9]*;/\1 $${pair#*=};/" $(MODEL_BUILD)/$(2).m || exit 1; \
	  grep -q "^  $${pair%%=*}: $${pair#*=};" $(MODEL_BUILD)/$(2).m || { echo "$(2): no constant $${pair%%=*}"; exit 1; }; \
	done
	@$(RUMUR) --quiet --threads 1 --deadlock-detection stuck --output $(MODEL_BUILD)/$(2).c $(MODEL_BUILD)/$(2).m
	@gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -A2 "State Space Explored" $(MODEL_BUILD)/$(2).log | tail -1 | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then echo "FAIL  $(2): past $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if grep -q "$(4)" $(MODEL_BUILD)/$(2).log; then \
	  echo "pass  $(2): $(4) ($${states%% states*} states, $$seconds s)"; \
	else \
	  echo "FAIL  $(2): expected \"$(4)\", see $(MODEL_BUILD)/$(2).log"; exit 1; \
	fi
endef

.PHONY: model model-python model-burst model-cache model-counterexamples

model: model-python model-burst model-cache model-counterexamples

model-python:
	@echo "reference model self-tests"
	@python3 $(MODEL_DIR)/test_ubd_model.py

model-burst:
	@echo "burst protocol"
	$(call murphi_run,burst_protocol.m,burst_two_slots,,No error found)
	$(call murphi_run,burst_protocol.m,burst_one_slot,SLOT_COUNT=1 QUEUE_DEPTH=1,No error found)
	$(call murphi_run,burst_protocol.m,burst_queue_stall,QUEUE_DEPTH=1 QUEUE_FULL_STALLS=true,No error found)

model-cache:
	@echo "leftover cache pipeline"
	$(call murphi_run,cache_pipeline.m,cache_three_entries,,No error found)

# Each rule of the plan switched off must give its counterexample
model-counterexamples:
	@echo "counterexamples of the plan without each rule"
	$(call murphi_run,burst_protocol.m,without_reserve,RESERVE_AT_G2=false,commit of a slot that is not free)
	$(call murphi_run,burst_protocol.m,without_map_wait,MAP_WAITS=false,codeword checked against a stale grant entry)
	$(call murphi_run,burst_protocol.m,without_map_close,MAP_CLOSES=false,MAP write and the open burst of its entry disagree)
	$(call murphi_run,burst_protocol.m,without_forward,FORWARD_FROM_X3=false,codeword checked against a stale grant entry)
	$(call murphi_run,burst_protocol.m,without_reset_unload,RESET_UNLOADS=false,codeword accepted or dropped against the interface)
	$(call murphi_run,burst_protocol.m,without_owner_check,CHECK_OWNER=false,misfit closed a burst that is not its own)
	$(call murphi_run,burst_protocol.m,without_used_bit,USED_BIT=false,codeword accepted or dropped against the interface)
	$(call murphi_run,burst_protocol.m,one_entry_buffer,QUEUE_DEPTH=1,grant write queue overflow)
	$(call murphi_run,burst_protocol.m,without_end_bubble,SLOT_COUNT=1 QUEUE_DEPTH=1 BUBBLE_AT_END=false,grant write queue overflow)
	$(call murphi_run,burst_protocol.m,without_drain_update,DRAIN_UPDATES_CAPTURE=false,codeword checked against a stale grant entry)
	$(call murphi_run,burst_protocol.m,without_map_read_wait,MAP_READ_WAITS=false,MAP write and the open burst of its entry disagree)
	$(call murphi_run,burst_protocol.m,stall_without_slot,SLOT_COUNT=1 QUEUE_DEPTH=1 NO_SLOT_STALLS=true MAP_LOADS=false,liveness property .* violated)
	$(call murphi_run,cache_pipeline.m,without_drain_hold,HOLD_ON_DRAIN=false,first beat found no leftover)
	$(call murphi_run,cache_pipeline.m,without_fill_held,FILL_HELD=false,first beat found no leftover)
	$(call murphi_run,cache_pipeline.m,without_buffer_lookup,BUFFER_LOOKUP=false,first beat found no leftover)
	$(call murphi_run,cache_pipeline.m,without_protection,CACHE_ENTRIES=1 SLOT_COUNT=2 PROTECT_IN_FLIGHT=false,beat in M4 found no way for its leftover)
	$(call murphi_run,cache_pipeline.m,without_context_bypass_m4,CONTEXT_BYPASS_M4=false,context read before the update of the codeword ahead was used)
	$(call murphi_run,cache_pipeline.m,without_context_bypass_write,CONTEXT_BYPASS_WRITE=false,context read in the cycle of its write was used)
	$(call murphi_run,cache_pipeline.m,one_entry,CACHE_ENTRIES=1 SLOT_COUNT=2,no entry can be evicted)
