# Qeshm-UBD clock-gating share

TOP ?= qeshm_ubd
BUILD ?= build
FLOW_OUT ?= $(BUILD)/$(TOP)
PYTHON_EXE ?= python3
CLOCK_GATING_DIR ?= $(BUILD)/checks/clock_gating
CLOCK_GATING_KIT_LEF ?= /opt/orfs/flow/platforms/asap7/lef
CLOCK_GATING_LEFS := $(addprefix $(CLOCK_GATING_KIT_LEF)/,asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef \
	fakeram7_64x256.lef fakeregfile_128x64.lef fakeram_256x128.lef)
CLOCK_GATING_SYNTH ?= $(FLOW_OUT)/1_synth.v
CLOCK_GATING_ROUTED ?= $(FLOW_OUT)/final.v
CLOCK_GATING_BAD_CASE := tests/cases/clock_gating_share_bad.v

.PHONY: clock-gating-share clock-gating-share-bad

# Measure the synthesized netlist, and the routed one once the flow has written it
clock-gating-share:
	@mkdir -p $(CLOCK_GATING_DIR)
	@set -o pipefail; \
	netlists="$(CLOCK_GATING_SYNTH)"; \
	if [[ -f $(CLOCK_GATING_ROUTED) ]]; then \
	  netlists="$$netlists $(CLOCK_GATING_ROUTED)"; \
	else \
	  echo "clock-gating-share: no routed netlist at $(CLOCK_GATING_ROUTED), measuring the synthesized one only"; \
	fi; \
	$(PYTHON_EXE) scripts/clock_gating_share.py $$netlists --lef $(CLOCK_GATING_LEFS) \
	  | tee $(CLOCK_GATING_DIR)/clock_gating_share.txt

# Pass only when the script rejects a flop on a clock that it cannot trace, and not for any other reason
clock-gating-share-bad:
	@mkdir -p $(CLOCK_GATING_DIR)
	@$(PYTHON_EXE) scripts/clock_gating_share.py $(CLOCK_GATING_BAD_CASE) --lef $(CLOCK_GATING_LEFS) \
	  > $(CLOCK_GATING_DIR)/clock_gating_share_bad.txt 2>&1; \
	status=$$?; \
	cat $(CLOCK_GATING_DIR)/clock_gating_share_bad.txt; \
	if [[ $$status -eq 1 ]] && grep -q "FAIL: flop .* cannot be traced" $(CLOCK_GATING_DIR)/clock_gating_share_bad.txt; then \
	  echo "clock-gating-share-bad: the broken netlist failed as it must"; \
	else \
	  echo "clock-gating-share-bad: the broken netlist did not fail on its untraceable clock (exit $$status)"; exit 1; \
	fi
