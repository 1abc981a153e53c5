# soria_mdr timing analysis of a finished run

ANALYSIS_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ANALYSIS_BUILD ?= $(ANALYSIS_ROOT)/build/analysis
ANALYSIS_FLOW  ?= $(ANALYSIS_ROOT)/build/flow
ANALYSIS_TCL    = FLOW_BUILD=$(ANALYSIS_FLOW) $(OPENROAD) -no_init -no_splash -threads 4 -exit $(ANALYSIS_ROOT)/scripts/$(1).tcl
ANALYSIS_PY     = $(or $(PYTHON_EXE),python3) $(ANALYSIS_ROOT)/scripts/timing_paths.py

.PHONY: correlate worst-paths layer-rc

# Fit the estimate's layer values to the extraction of the routed block, and write layer_rc.tcl
layer-rc:
	@$(FLOW_HOME_CHECK)mkdir -p $(ANALYSIS_BUILD)/layer_rc
	LAYER_RC_DB=$(ANALYSIS_FLOW)/11_route.odb LAYER_RC_SPEF=$(ANALYSIS_FLOW)/11_route.spef \
	    LAYER_RC_OUT=$(ANALYSIS_BUILD)/layer_rc $(call ANALYSIS_TCL,layer_rc_data) \
	    > $(ANALYSIS_BUILD)/layer_rc/data.log 2>&1 || { tail -5 $(ANALYSIS_BUILD)/layer_rc/data.log; exit 1; }
	$(or $(PYTHON_EXE),python3) $(ANALYSIS_ROOT)/scripts/fit_layer_rc.py $(ANALYSIS_BUILD)/layer_rc \
	    $(ANALYSIS_FLOW)/11_route.spef $(ANALYSIS_ROOT)/flow/layer_rc.tcl

# Estimate at global route against extraction after detailed route, on the 20 worst endpoints
correlate:
	@$(FLOW_HOME_CHECK)mkdir -p $(ANALYSIS_BUILD)/correlate
	CORRELATE_STEP=routed CORRELATE_OUT=$(ANALYSIS_BUILD)/correlate $(call ANALYSIS_TCL,correlate) \
	    > $(ANALYSIS_BUILD)/correlate/routed.log 2>&1 || { tail -5 $(ANALYSIS_BUILD)/correlate/routed.log; exit 1; }
	@grep '^correlate:' $(ANALYSIS_BUILD)/correlate/routed.log
	$(ANALYSIS_PY) pins $(ANALYSIS_BUILD)/correlate/extracted.txt --count 20 > $(ANALYSIS_BUILD)/correlate/paths.txt
	CORRELATE_STEP=estimate CORRELATE_OUT=$(ANALYSIS_BUILD)/correlate $(call ANALYSIS_TCL,correlate) \
	    > $(ANALYSIS_BUILD)/correlate/estimate.log 2>&1 || { tail -5 $(ANALYSIS_BUILD)/correlate/estimate.log; exit 1; }
	@grep '^correlate:' $(ANALYSIS_BUILD)/correlate/estimate.log
	$(ANALYSIS_PY) correlate $(ANALYSIS_BUILD)/correlate/estimated.txt $(ANALYSIS_BUILD)/correlate/extracted.txt \
	    --count 20 > $(ANALYSIS_BUILD)/correlate/table.rst
	@tail -1 $(ANALYSIS_BUILD)/correlate/table.rst

# The ten worst setup endpoints at SS and the five worst hold endpoints at FF, func mode, on the
# final database, each corner in a session of its own
worst-paths:
	@$(FLOW_HOME_CHECK)mkdir -p $(ANALYSIS_BUILD)/paths
	PATHS_DB=$(ANALYSIS_FLOW)/6_final.odb PATHS_SPEF=$(ANALYSIS_FLOW)/6_final.spef PATHS_CORNER=slow PATHS_MODE=func \
	    PATHS_CHECK=max PATHS_COUNT=10 PATHS_OUT=$(ANALYSIS_BUILD)/paths/setup_slow.txt $(call ANALYSIS_TCL,worst_paths) \
	    > $(ANALYSIS_BUILD)/paths/setup.log 2>&1 || { tail -5 $(ANALYSIS_BUILD)/paths/setup.log; exit 1; }
	PATHS_DB=$(ANALYSIS_FLOW)/6_final.odb PATHS_SPEF=$(ANALYSIS_FLOW)/6_final.spef PATHS_CORNER=fast PATHS_MODE=func \
	    PATHS_CHECK=min PATHS_COUNT=5 PATHS_OUT=$(ANALYSIS_BUILD)/paths/hold_fast.txt $(call ANALYSIS_TCL,worst_paths) \
	    > $(ANALYSIS_BUILD)/paths/hold.log 2>&1 || { tail -5 $(ANALYSIS_BUILD)/paths/hold.log; exit 1; }
	@grep -h '^paths:' $(ANALYSIS_BUILD)/paths/setup.log $(ANALYSIS_BUILD)/paths/hold.log
	$(ANALYSIS_PY) worst $(ANALYSIS_BUILD)/paths/setup_slow.txt --count 10 --title "Worst setup endpoints, func, SS" \
	    > $(ANALYSIS_BUILD)/paths/worst.rst
	$(ANALYSIS_PY) worst $(ANALYSIS_BUILD)/paths/hold_fast.txt --count 5 --title "Worst hold endpoints, func, FF" \
	    >> $(ANALYSIS_BUILD)/paths/worst.rst
	@echo "worst-paths: wrote $(ANALYSIS_BUILD)/paths/worst.rst"
