# Revision B's margins on revision A's layout: hold endpoints and transitions that miss under B's SDC

B_MARGINS_DB ?= $(BUILD)/$(TOP)/final.odb
B_MARGINS_SPEF ?= $(BUILD)/signoff/$(TOP)/parasitics
B_MARGINS_SDC ?= constraints/qeshm_ubd_b_func.sdc
B_MARGINS_DIR ?= $(BUILD)/checks/b_margins

.PHONY: b-margins

b-margins:
	@mkdir -p $(B_MARGINS_DIR)
	@for corner in SS FF; do \
	  test -f $(B_MARGINS_SPEF)/$$corner.spef || { echo "b_margins: no $(B_MARGINS_SPEF)/$$corner.spef"; exit 1; }; \
	  CORNER=$$corner LAYOUT_DB=$(B_MARGINS_DB) SPEF=$(B_MARGINS_SPEF)/$$corner.spef SDC=$(B_MARGINS_SDC) \
	    OUT=$(B_MARGINS_DIR)/$$corner.slew.rpt openroad -threads 2 -exit -no_init scripts/b_margins/b_margins.tcl \
	    > $(B_MARGINS_DIR)/$$corner.log 2>&1 || { tail -5 $(B_MARGINS_DIR)/$$corner.log; exit 1; }; \
	  grep "^b_margins:" $(B_MARGINS_DIR)/$$corner.log | grep -q "hold endpoints" || { echo "b_margins: $$corner gave no count"; exit 1; }; \
	  grep "^b_margins:" $(B_MARGINS_DIR)/$$corner.log; \
	done
