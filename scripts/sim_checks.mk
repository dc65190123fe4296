# Qeshm-UBD simulation checks

CHECKS_DIR = $(BUILD)/checks
KIT_DIR ?= /opt/orfs/flow/platforms/asap7
SCAN_NETLIST ?= $(FLOW_OUT)/final.v
SCAN_TIMEOUT ?= 1800
PLACED_DB ?= $(FLOW_OUT)/7_place.odb
RESET_BAD_CASES := $(sort $(wildcard tests/cases/reset_check_*.sed))
SCAN_BAD_CASE := tests/cases/scan_shift_cut_chain.sed

.PHONY: check-reset check-reset-bad check-scan-shift check-scan-shift-bad scan-netlist-placed

# Four-state reset check on the RTL
check-reset:
	$(PYTHON_EXE) scripts/reset_check/reset_check.py --design design.json --models models --kit $(KIT_DIR) \
	  --work $(CHECKS_DIR)/reset --result $(CHECKS_DIR)/reset.txt

# Show the reset check failing on RTL copies that each lose one reset term
check-reset-bad:
	$(PYTHON_EXE) scripts/reset_check/reset_check.py --design design.json --models models --kit $(KIT_DIR) \
	  --work $(CHECKS_DIR)/reset_bad --result $(CHECKS_DIR)/reset_bad.txt $(addprefix --bad-case ,$(RESET_BAD_CASES))

# Scan shift simulation through every chain of the netlist
check-scan-shift:
	$(PYTHON_EXE) scripts/scan_shift/scan_shift.py --netlist $(SCAN_NETLIST) --design design.json --models models \
	  --kit $(KIT_DIR) --timeout $(SCAN_TIMEOUT) --work $(CHECKS_DIR)/scan_shift --result $(CHECKS_DIR)/scan_shift.txt

# Show the scan shift check failing on a copy of the netlist with one chain cut
check-scan-shift-bad:
	$(PYTHON_EXE) scripts/scan_shift/scan_shift.py --netlist $(SCAN_NETLIST) --design design.json --models models \
	  --kit $(KIT_DIR) --timeout $(SCAN_TIMEOUT) --work $(CHECKS_DIR)/scan_shift_bad \
	  --result $(CHECKS_DIR)/scan_shift_bad.txt --bad-case $(SCAN_BAD_CASE)

# Write a netlist from the placed database, for the scan shift check before routing
scan-netlist-placed:
	@mkdir -p $(CHECKS_DIR)
	env TOP=$(TOP) OUT_DIR=$(FLOW_OUT) NETLIST_DB=$(PLACED_DB) NETLIST_OUT=$(CHECKS_DIR)/7_place.v \
	  openroad -exit -no_init scripts/scan_shift/write_netlist.tcl
