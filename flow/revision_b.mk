# Qeshm-UBD revision B: reliability ECO on revision A's final database

B_OUT ?= $(BUILD)/$(TOP)_b
B_FROM ?= $(FLOW_OUT)/final.odb
B_SDC ?= constraints/qeshm_ubd_b_func.sdc
B_OPENROAD = env TOP=$(TOP) OUT_DIR=$(B_OUT) openroad -exit -no_init
# Hold is repaired to 5 ps over the functional SDC's 10 ps, and to 10 ps over the flow SDC's 5 ps for the
# shift paths, which the functional SDC leaves untimed. Slew is repaired to 5% under the SDC's 110 ps, since
# the new nets are timed on placement estimates until the final extraction.
B_ECO_ENV = ECO_SDC=$(B_SDC) ECO_HOLD_MARGIN=5 ECO_SLEW_MARGIN=5 ECO_SCAN_HOLD_MARGIN=10 ECO_EDITS=flow/eco_edits_b.tcl
B_ECO_SCRIPTS := $(addprefix flow/,eco_common.tcl eco_cells_plan.tcl eco_cells.tcl eco_hold.tcl eco_route.tcl \
	eco_check.tcl eco_cells_splice.tcl eco_cells_report.tcl eco_edits_b.tcl eco_fix.tcl)

.PHONY: revision-b b-stage b-gds b-count b-count-bad b-views b-signoff

# Revision B from revision A's final database, which make builds first
revision-b: final
	@$(MAKE) --no-print-directory b-stage

# Revision B from the database in B_FROM
b-stage: b-gds b-count

# Copy revision A's database without its fill
$(B_OUT)/11_route.odb: $(B_FROM) flow/b_start.tcl $(LAYOUT_COMMON)
	@mkdir -p $(B_OUT)
	env B_FROM=$(B_FROM) $(B_OPENROAD) flow/b_start.tcl > $(B_OUT)/b_start.log 2>&1
	@grep -h "^b: " $(B_OUT)/b_start.log

# Extract its parasitics and note its wiring
$(B_OUT)/12_eco_before.spef: $(B_OUT)/11_route.odb $(B_SDC) flow/eco_common.tcl flow/eco_cells_plan.tcl flow/extract.tcl
	env $(B_ECO_ENV) $(B_OPENROAD) flow/eco_cells_plan.tcl > $(B_OUT)/eco_plan.log 2>&1
	@grep -h "^timing: " $(B_OUT)/eco_plan.log

# Repair, place and route the ECO, time it on a fresh extraction, and run the repair rounds
# Each session that dies by a signal or outlasts B_SESSION_LIMIT (three hours, about twice the longest, the
# ECO's 80 minutes in R21) is run once more from the same files (flow/retry_signal.sh).
B_SESSION_LIMIT ?= 10800
B_RETRY = flow/retry_signal.sh $(B_SESSION_LIMIT)
$(B_OUT)/12_eco_fixed.odb: $(B_OUT)/12_eco_before.spef $(B_ECO_SCRIPTS) flow/retry_signal.sh
	env $(B_ECO_ENV) $(B_RETRY) $(B_OPENROAD) flow/eco_cells.tcl > $(B_OUT)/eco.log 2>&1
	env $(B_ECO_ENV) $(B_RETRY) $(B_OPENROAD) flow/eco_cells_report.tcl > $(B_OUT)/eco_report.log 2>&1
	env $(B_ECO_ENV) $(B_RETRY) $(B_OPENROAD) flow/eco_fix.tcl > $(B_OUT)/eco_fix.log 2>&1
	@grep -hE "^(figure|eco|timing): " $(B_OUT)/eco.log $(B_OUT)/eco_report.log $(B_OUT)/eco_fix.log

# Repair setup once more in a second round that starts from the first round's routed database
# Every net that this round leaves alone keeps its extracted parasitics, so the repair sees the paths that the
# first round's routing lengthened, and only the nets that it changes are routed again.
B_SETUP_OUT ?= $(BUILD)/$(TOP)_b_setup
B_SETUP_ENV = ECO_SDC=$(B_SDC) ECO_HOLD_MARGIN=5 ECO_SLEW_MARGIN=5 ECO_SCAN_HOLD_MARGIN=10 ECO_EDITS=flow/eco_edits_b_setup.tcl
B_SETUP_OPENROAD = env TOP=$(TOP) OUT_DIR=$(B_SETUP_OUT) openroad -exit -no_init
$(B_SETUP_OUT)/11_route.odb: $(B_OUT)/12_eco_fixed.odb
	@mkdir -p $(B_SETUP_OUT)
	cp $< $@

$(B_SETUP_OUT)/12_eco_before.spef: $(B_SETUP_OUT)/11_route.odb $(B_SDC) flow/eco_common.tcl flow/eco_cells_plan.tcl \
	flow/extract.tcl
	env $(B_SETUP_ENV) $(B_SETUP_OPENROAD) flow/eco_cells_plan.tcl > $(B_SETUP_OUT)/eco_plan.log 2>&1
	@grep -h "^timing: " $(B_SETUP_OUT)/eco_plan.log

$(B_SETUP_OUT)/12_eco_fixed.odb: $(B_SETUP_OUT)/12_eco_before.spef $(B_ECO_SCRIPTS) flow/eco_edits_b_setup.tcl \
	flow/retry_signal.sh
	env $(B_SETUP_ENV) $(B_RETRY) $(B_SETUP_OPENROAD) flow/eco_cells.tcl > $(B_SETUP_OUT)/eco.log 2>&1
	env $(B_SETUP_ENV) $(B_RETRY) $(B_SETUP_OPENROAD) flow/eco_cells_report.tcl > $(B_SETUP_OUT)/eco_report.log 2>&1
	env $(B_SETUP_ENV) $(B_RETRY) $(B_SETUP_OPENROAD) flow/eco_fix.tcl > $(B_SETUP_OUT)/eco_fix.log 2>&1
	@grep -hE "^(figure|eco|timing): " $(B_SETUP_OUT)/eco.log $(B_SETUP_OUT)/eco_report.log $(B_SETUP_OUT)/eco_fix.log

# Choose cell swaps in place for the setup and slew still short on the routed wires
B_SWAP_ENV = $(B_ECO_ENV) ECO_FROM=$(B_SETUP_OUT)/12_eco_fixed.odb \
	ECO_SWAP_HOLD_SDCS="constraints/qeshm_ubd_b_func.sdc constraints/qeshm_ubd_b_shift.sdc"
$(B_OUT)/12_eco.swaps: $(B_SETUP_OUT)/12_eco_fixed.odb flow/eco_swap_b.tcl flow/eco_swaps.tcl flow/eco_common.tcl \
	$(B_SDC) constraints/qeshm_ubd_b_shift.sdc constraints/qeshm_ubd_shift.sdc
	env $(B_SWAP_ENV) $(B_OPENROAD) flow/eco_swap_b.tcl > $(B_OUT)/eco_swap.log 2>&1
	@grep -hE "^(figure|eco|timing): " $(B_OUT)/eco_swap.log

# Apply them to the routed database, which replaces the ECO round's own 12_eco.odb
$(B_OUT)/12_eco.odb: $(B_OUT)/12_eco.swaps flow/eco.tcl
	env ECO_FROM=$(B_SETUP_OUT)/12_eco_fixed.odb $(B_OPENROAD) flow/eco.tcl > $(B_OUT)/eco_apply.log 2>&1
	@grep -hE "^(figure|eco|timing): " $(B_OUT)/eco_apply.log

# Fill, and write the database, DEF and netlist as for revision A
$(B_OUT)/final.odb: $(B_OUT)/12_eco.odb flow/final.tcl
	$(B_OPENROAD) flow/final.tcl > $(B_OUT)/final.log 2>&1
	@grep -h "^checkpoint: " $(B_OUT)/final.log

$(B_OUT)/final.def: $(B_OUT)/final.odb

# Stream the layout with revision A's rule
b-gds: $(B_OUT)/final.def
	@$(MAKE) --no-print-directory $(B_OUT)/final.gds FLOW_OUT=$(B_OUT) B_FROM=$(B_FROM)

# Count the added, resized and moved cells against revision A's
b-count: $(B_OUT)/final.odb
	$(B_OPENROAD) flow/b_count.tcl > $(B_OUT)/b_count.log 2>&1 || { grep -h "ERROR" $(B_OUT)/b_count.log; exit 1; }
	@grep -h "^figure: " $(B_OUT)/b_count.log

# Show the count failing when a tenth of revision A's cells are left out of its list
b-count-bad: $(B_OUT)/final.odb
	@awk 'NR % 10' $(B_OUT)/a_cells.txt > $(B_OUT)/a_cells_bad.txt
	@if env B_CELLS=$(B_OUT)/a_cells_bad.txt $(B_OPENROAD) flow/b_count.tcl > $(B_OUT)/b_count_bad.log 2>&1; then \
	  echo "b-count-bad: the count passed with a tenth of the cells missing"; exit 1; \
	fi
	@grep -h "FLW-0093" $(B_OUT)/b_count_bad.log
	@echo "b-count-bad: the count failed as it must"

# Revision B's GDS check, abstract and timing views, as for revision A
b-views: b-stage
	@$(MAKE) --no-print-directory gds abstract views FLOW_OUT=$(B_OUT) B_FROM=$(B_FROM)

# Revision B's whole sign-off run and own checks
b-signoff: b-views
	status=0; \
	signoff run signoff/$(TOP)_b.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP)_b || status=1; \
	$(MAKE) --no-print-directory own-checks-b || status=1; \
	exit $$status
