# Qeshm-UBD hand-off views

PLATFORM_DIR := /opt/orfs/flow/platforms/asap7
STREAM_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef \
	fakeram7_64x256.lef fakeregfile_128x64.lef fakeram_256x128.lef)
STREAM_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds \
	asap7sc7p5t_28_SL_220121a.gds)
STREAM_ARGS = --def $(FLOW_OUT)/final.def --top $(TOP) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(STREAM_LEFS) \
	--gds $(STREAM_GDS) --no-layout 'fakeram.*|fakeregfile.*'
VIEW_CORNERS := slow typ fast
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(FLOW_OUT)/$(TOP)_$(corner).lib)
VIEW_OPENROAD = env THREADS=$(THREADS) $(OPENROAD)

# Extracted parasitics for the timing views, one SPEF a corner named after it (slow.spef)
VIEW_SPEF_DIR ?= $(FLOW_OUT)/parasitics
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_SPEF_DIR)/$(corner).spef)

.PHONY: gds abstract views

# Stream the final layout
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.def flow/gds.py
	@echo "views: streaming $<"
	@set -o pipefail; $(PYTHON_EXE) flow/gds.py $(STREAM_ARGS) --out $@ 2>&1 | tee $(FLOW_OUT)/gds.log | grep '^gds:'

# Show the stream check failing when the layer map finds its LEF from the DEF's folder, as it does by default
gds: $(FLOW_OUT)/final.gds
	@echo "views: streaming again with the layer map's own LEF paths, which must fail"
	@if $(PYTHON_EXE) flow/gds.py $(STREAM_ARGS) --lef-from-lyt --out $(FLOW_OUT)/views_gds_bad.gds \
	    > $(FLOW_OUT)/views_gds_bad.log 2>&1; then \
	  echo "views: the stream without its LEF passed"; exit 1; \
	fi
	@grep '^gds: via .* is missing' $(FLOW_OUT)/views_gds_bad.log || \
	  { echo "views: the stream without its LEF failed, but not on its vias"; exit 1; }
	@rm -f $(FLOW_OUT)/views_gds_bad.gds.part
	@echo "views: the stream without its LEF failed as it must"

# Write the abstract with the reserved M7 tracks open
$(FLOW_OUT)/$(TOP).lef: $(FLOW_OUT)/final.odb flow/abstract.tcl $(FLOW_COMMON)
	@echo "views: writing the abstract from $<"
	@set -o pipefail; $(VIEW_OPENROAD) flow/abstract.tcl 2>&1 | tee $(FLOW_OUT)/abstract.log | grep -E '^(abstract:|\[ERROR)'

# Show the abstract check failing on each of its faults
abstract: $(FLOW_OUT)/$(TOP).lef
	@echo "views: checking the abstract as broken by tests/cases/views_abstract_bad.sed, which must fail"
	@sed -f tests/cases/views_abstract_bad.sed $< > $(FLOW_OUT)/views_abstract_bad.lef
	@if env CHECK_LEF=$(FLOW_OUT)/views_abstract_bad.lef $(VIEW_OPENROAD) flow/abstract.tcl \
	    > $(FLOW_OUT)/views_abstract_bad.log 2>&1; then \
	  echo "views: the broken abstract passed"; exit 1; \
	fi
	@grep '^abstract: FAIL' $(FLOW_OUT)/views_abstract_bad.log
	@for kind in pins 'reserved M7 tracks' 'M7 shapes'; do \
	  grep -q "^abstract: FAIL .*$$kind" $(FLOW_OUT)/views_abstract_bad.log || \
	    { echo "views: the broken abstract's $$kind passed"; exit 1; }; \
	done
	@echo "views: the broken abstract failed as it must"

# Extract one corner's parasitics from the final layout
.PRECIOUS: $(FLOW_OUT)/parasitics/%.spef
$(FLOW_OUT)/parasitics/%.spef: $(FLOW_OUT)/final.odb flow/view_parasitics.tcl $(LAYOUT_COMMON)
	@mkdir -p $(@D)
	@echo "views: extracting the $* parasitics"
	@set -o pipefail; env VIEW_CORNER=$* VIEW_SPEF=$@ $(VIEW_OPENROAD) flow/view_parasitics.tcl 2>&1 | \
	  tee $(FLOW_OUT)/parasitics_$*.log | grep -E '^(view:|\[ERROR)'

# Write the timing view of one corner on its parasitics
VIEW_SDC_FILES := $(addprefix constraints/,qeshm_ubd_view.sdc qeshm_ubd_func.sdc qeshm_ubd_interfaces.sdc)
$(FLOW_OUT)/$(TOP)_%.lib: $(FLOW_OUT)/final.odb $(VIEW_SPEF_DIR)/%.spef flow/timing_view.tcl $(VIEW_SDC_FILES) \
	    $(LAYOUT_COMMON)
	@echo "views: writing the $* timing view"
	@set -o pipefail; env VIEW_CORNER=$* VIEW_SPEF_DIR=$(VIEW_SPEF_DIR) $(VIEW_OPENROAD) flow/timing_view.tcl 2>&1 | \
	  tee $(FLOW_OUT)/view_$*.log | grep -E '^(view:|\[ERROR)'

# Compare the fast view with the slow one, and show the comparison failing with the two swapped. Then show a
# view failing without its SPEF and with a SPEF cut after its first net.
VIEW_BAD_DIR = $(FLOW_OUT)/views_spef_bad
VIEW_BAD_RUN = env VIEW_CORNER=fast VIEW_SPEF_DIR=$(VIEW_BAD_DIR) VIEW_LIB=$(VIEW_BAD_DIR)/view.lib $(VIEW_OPENROAD) \
	flow/timing_view.tcl
views: $(VIEW_SPEFS) $(VIEW_LIBS)
	@set -o pipefail; env VIEW_FAST_LIB=$(FLOW_OUT)/$(TOP)_fast.lib VIEW_SLOW_LIB=$(FLOW_OUT)/$(TOP)_slow.lib \
	  $(VIEW_OPENROAD) flow/timing_view.tcl 2>&1 | grep -E '^(view:|\[ERROR)'
	@echo "views: comparing the slow view as if it were the fast one, which must fail"
	@if env VIEW_FAST_LIB=$(FLOW_OUT)/$(TOP)_slow.lib VIEW_SLOW_LIB=$(FLOW_OUT)/$(TOP)_fast.lib \
	    $(VIEW_OPENROAD) flow/timing_view.tcl > $(FLOW_OUT)/views_compare_bad.log 2>&1; then \
	  echo "views: the swapped views passed"; exit 1; \
	fi
	@grep 'FLW-0071' $(FLOW_OUT)/views_compare_bad.log | head -1
	@echo "views: the swapped views failed as they must"
	@echo "views: writing the fast view without its SPEF, which must fail"
	@rm -rf $(VIEW_BAD_DIR); mkdir -p $(VIEW_BAD_DIR)
	@if $(VIEW_BAD_RUN) > $(FLOW_OUT)/views_spef_missing.log 2>&1; then \
	  echo "views: the view without its SPEF passed"; exit 1; \
	fi
	@grep 'FLW-0073' $(FLOW_OUT)/views_spef_missing.log | head -1
	@echo "views: the view without its SPEF failed as it must"
	@echo "views: writing the fast view from its SPEF cut after the first net, which must fail"
	@awk '{ print } /^\*END/ { exit }' $(VIEW_SPEF_DIR)/fast.spef > $(VIEW_BAD_DIR)/fast.spef
	@if $(VIEW_BAD_RUN) > $(FLOW_OUT)/views_spef_cut.log 2>&1; then \
	  echo "views: the view from the cut SPEF passed"; exit 1; \
	fi
	@grep 'FLW-0074' $(FLOW_OUT)/views_spef_cut.log | head -1
	@echo "views: the view from the cut SPEF failed as it must"
	@rm -rf $(VIEW_BAD_DIR)
