# Qeshm-UBD flow rules

TOP ?= qeshm_ubd
BUILD ?= build
DESIGN_JSON ?= design.json
FLOW_OUT ?= $(BUILD)/$(TOP)
STAMPS := $(FLOW_OUT)/stamps
STAGE := flow/run_stage.sh
OPENROAD := env TOP=$(TOP) OUT_DIR=$(FLOW_OUT) openroad -exit -no_init
FLOW_COMMON := flow/settings.tcl flow/common.tcl
LAYOUT_COMMON := $(FLOW_COMMON) flow/layout.tcl
# The SDCs that the flow reads; the sign-off modes' own files are not among them
SDC_FILES := $(addprefix constraints/,qeshm_ubd_flow.sdc qeshm_ubd_interfaces.sdc)
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
PYTHON_EXE ?= python3
KIT_LEF := /opt/orfs/flow/platforms/asap7/lef
PICTURE_LEFS := $(addprefix $(KIT_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef \
	fakeram7_64x256.lef fakeregfile_128x64.lef fakeram_256x128.lef)

.PHONY: synth floorplan scan pdn global-place repair place cts cts-repair global-route route eco eco-cells final power-sources ci-flow check-floorplan check-floorplan-bad check-flow-guards layout-picture

synth:
	@mkdir -p $(FLOW_OUT)
	@python3 -c "import json; print('\n'.join(json.load(open('$(DESIGN_JSON)'))['files']))" > $(FLOW_OUT)/files.txt
	@$(STAGE) synth $(FLOW_OUT)/1_synth.v flow/synth.tcl flow/settings.tcl $(DESIGN_JSON) $(RTL_FILES) -- \
	  env TOP=$(TOP) OUT_DIR=$(FLOW_OUT) FILE_LIST=$(FLOW_OUT)/files.txt yosys -c flow/synth.tcl

floorplan: synth
	@$(STAGE) floorplan $(FLOW_OUT)/2_floorplan.odb flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FILES) $(STAMPS)/synth.sha256 -- \
	  $(OPENROAD) flow/floorplan.tcl

scan: floorplan
	@$(STAGE) scan $(FLOW_OUT)/3_scan.odb flow/scan.tcl $(FLOW_COMMON) $(STAMPS)/floorplan.sha256 -- \
	  $(OPENROAD) flow/scan.tcl

pdn: scan
	@$(STAGE) pdn $(FLOW_OUT)/4_pdn.odb flow/pdn.tcl $(FLOW_COMMON) $(STAMPS)/scan.sha256 -- \
	  $(OPENROAD) flow/pdn.tcl

global-place: pdn
	@$(STAGE) global_place $(FLOW_OUT)/5_place_global.odb flow/global_place.tcl flow/scan_chains.tcl flow/fanout_tree.tcl $(FLOW_COMMON) \
	  $(SDC_FILES) $(STAMPS)/pdn.sha256 -- $(OPENROAD) flow/global_place.tcl

repair: global-place
	@$(STAGE) repair $(FLOW_OUT)/6_repair.odb flow/repair.tcl $(FLOW_COMMON) $(STAMPS)/global_place.sha256 -- \
	  $(OPENROAD) flow/repair.tcl

place: repair
	@$(STAGE) detail_place $(FLOW_OUT)/7_place.odb flow/detail_place.tcl $(FLOW_COMMON) $(STAMPS)/repair.sha256 -- \
	  $(OPENROAD) flow/detail_place.tcl
	@$(MAKE) --no-print-directory layout-picture

cts: place
	@$(STAGE) cts $(FLOW_OUT)/8_cts.odb flow/cts.tcl $(LAYOUT_COMMON) $(SDC_FILES) $(STAMPS)/detail_place.sha256 -- \
	  $(OPENROAD) flow/cts.tcl

cts-repair: cts
	@$(STAGE) cts_repair $(FLOW_OUT)/9_cts_repair.odb flow/cts_repair.tcl $(LAYOUT_COMMON) $(SDC_FILES) $(STAMPS)/cts.sha256 -- \
	  $(OPENROAD) flow/cts_repair.tcl

global-route: cts-repair
	@$(STAGE) global_route $(FLOW_OUT)/10_global_route.odb flow/global_route.tcl $(LAYOUT_COMMON) $(SDC_FILES) \
	  $(STAMPS)/cts_repair.sha256 -- $(OPENROAD) flow/global_route.tcl

route: global-route
	@$(STAGE) route $(FLOW_OUT)/11_route.odb flow/route.tcl $(LAYOUT_COMMON) $(SDC_FILES) $(STAMPS)/global_route.sha256 -- \
	  $(OPENROAD) flow/route.tcl

# Routed ECO that adds, resizes and moves cells, in a folder of its own from the routed database. It reroutes
# the nets at the full route's markers, moves the drivers of slow macro clock pins and repairs slew, setup
# and hold on the extracted wires, and keeps every other net's wiring.
ECO_OUT ?= $(BUILD)/$(TOP)_eco
ECO_SCRIPTS := $(addprefix flow/,eco_common.tcl eco_cells_plan.tcl eco_cells.tcl eco_hold.tcl eco_route.tcl \
	eco_check.tcl eco_cells_splice.tcl eco_cells_report.tcl eco_edits_a.tcl extract.tcl)
ECO_ENV = ECO_EDITS=flow/eco_edits_a.tcl ECO_MARKER_REPORT=$(FLOW_OUT)/11_route.drc.rpt
ECO_OPENROAD = env TOP=$(TOP) OUT_DIR=$(ECO_OUT) $(ECO_ENV) openroad -exit -no_init
eco-cells: route
	@mkdir -p $(ECO_OUT)
	@$(STAGE) eco_cells_start $(ECO_OUT)/11_route.odb $(STAMPS)/route.sha256 -- \
	  cp $(FLOW_OUT)/11_route.odb $(ECO_OUT)/11_route.odb
	@$(STAGE) eco_cells_plan $(ECO_OUT)/12_eco_before.spef $(ECO_SCRIPTS) $(LAYOUT_COMMON) $(SDC_FILES) \
	  $(ECO_OUT)/stamps/eco_cells_start.sha256 -- $(ECO_OPENROAD) flow/eco_cells_plan.tcl
	@$(STAGE) eco_cells $(ECO_OUT)/12_eco.odb $(ECO_SCRIPTS) $(FLOW_OUT)/11_route.drc.rpt \
	  $(ECO_OUT)/stamps/eco_cells_plan.sha256 -- $(ECO_OPENROAD) flow/eco_cells.tcl
	@$(STAGE) eco_cells_report $(ECO_OUT)/12_eco.spef $(ECO_OUT)/stamps/eco_cells.sha256 -- \
	  $(ECO_OPENROAD) flow/eco_cells_report.tcl
	@$(STAGE) eco_fix $(ECO_OUT)/12_eco_fixed.odb flow/eco_fix.tcl $(ECO_OUT)/stamps/eco_cells.sha256 -- \
	  $(ECO_OPENROAD) flow/eco_fix.tcl

# Timing ECO of cell swaps in place on the result, which moves no wire
eco: eco-cells
	@$(STAGE) eco_plan $(FLOW_OUT)/12_eco.swaps flow/eco_plan.tcl flow/extract.tcl $(LAYOUT_COMMON) $(SDC_FILES) \
	  $(ECO_OUT)/stamps/eco_cells_report.sha256 $(ECO_OUT)/stamps/eco_fix.sha256 -- \
	  env ECO_FROM=$(ECO_OUT)/12_eco_fixed.odb $(OPENROAD) flow/eco_plan.tcl
	@$(STAGE) eco $(FLOW_OUT)/12_eco.odb flow/eco.tcl flow/extract.tcl $(LAYOUT_COMMON) $(FLOW_OUT)/12_eco.swaps \
	  $(STAMPS)/eco_plan.sha256 -- env ECO_FROM=$(ECO_OUT)/12_eco_fixed.odb $(OPENROAD) flow/eco.tcl

final: eco
	@$(STAGE) final $(FLOW_OUT)/final.odb flow/final.tcl flow/extract.tcl $(LAYOUT_COMMON) $(SDC_FILES) $(STAMPS)/eco.sha256 -- \
	  $(OPENROAD) flow/final.tcl
	@$(MAKE) --no-print-directory layout-picture CHECK_DB=$(FLOW_OUT)/final.odb

# Feed points for sign-off's IR analysis, from the final grid
power-sources:
	$(PYTHON_EXE) scripts/power_sources.py $(FLOW_OUT)/final.def signoff/$(TOP).power.toml

# The flow through global placement, held to the floorplan and scan targets
ci-flow: global-place
	@$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(FLOW_OUT)/5_place_global.odb
	@$(MAKE) --no-print-directory check-floorplan-bad CHECK_DB=$(FLOW_OUT)/5_place_global.odb
	@$(MAKE) --no-print-directory check-flow-guards

CHECK_DB ?= $(FLOW_OUT)/7_place.odb
check-floorplan:
	TOP=$(TOP) OUT_DIR=$(FLOW_OUT) CHECK_DB=$(CHECK_DB) openroad -exit -no_init scripts/check_floorplan.tcl

# Show the check failing on a floorplan broken on purpose
check-floorplan-bad:
	@if TOP=$(TOP) OUT_DIR=$(FLOW_OUT) CHECK_DB=$(CHECK_DB) CHECK_CASE=tests/cases/floorplan_broken.tcl \
	    openroad -exit -no_init scripts/check_floorplan.tcl; then \
	  echo "check-floorplan-bad: the broken floorplan passed"; exit 1; \
	else \
	  echo "check-floorplan-bad: the broken floorplan failed as it must"; \
	fi

layout-picture:
	@printf 'read_db %s\nremove_fillers\nwrite_def %s\n' $(CHECK_DB) $(FLOW_OUT)/picture.def > $(FLOW_OUT)/picture.tcl
	@openroad -exit -no_init $(FLOW_OUT)/picture.tcl > $(FLOW_OUT)/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_image.py $(FLOW_OUT)/picture.def $(FLOW_OUT)/layout.png $(PICTURE_LEFS)

# Show each flow guard stopping on a broken input
check-flow-guards:
	env TOP=$(TOP) OUT_DIR=$(FLOW_OUT) CHECK_DB=$(FLOW_OUT)/5_place_global.odb openroad -exit -no_init tests/cases/flow_guards.tcl
