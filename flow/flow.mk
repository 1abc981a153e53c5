# soria_mdr physical flow
# Each stage reads the database of the one before it and writes its own under build/flow. A stage
# runs again only when the hash of its inputs differs from the stamp it left, and the previous
# stage's stamp is one of those inputs, so a change reruns its own stage and all after it.

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD   ?= $(FLOW_ROOT)/build/flow
# FLOW_HOME comes from the environment and names the OpenROAD-flow-scripts flow folder. Every
# stage stops with a message when it is unset, rather than read another install's platform.
FLOW_HOME_CHECK = $(if $(FLOW_HOME),,$(error FLOW_HOME is unset: set it to the OpenROAD-flow-scripts flow folder, which holds platforms/asap7))
FLOW_RTL     ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
FLOW_THREADS := 8
OPENROAD     ?= openroad
export FLOW_BUILD FLOW_HOME

# The platform sets DONT_USE_CELLS after reading the design's config.mk, so it is given on the
# command line. DFFHQx4 is added because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
FLOW_SYNTH_DB := $(FLOW_BUILD)/orfs/results/asap7/soria_mdr/base/1_synth.odb

FLOW_TCL     = $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/flow/$(1).tcl
FLOW_COMMON  := $(FLOW_ROOT)/flow/settings.tcl $(FLOW_ROOT)/flow/layer_rc.tcl $(FLOW_ROOT)/constraints/func.sdc

# Run one stage if its inputs changed
#   $(1) stage name, $(2) input files, $(3) output file, $(4) command
# The command's full output goes to build/flow/logs, and the progress lines to the terminal.
define flow_stage
	@$(FLOW_HOME_CHECK)mkdir -p $(FLOW_BUILD)/logs
	@hash=$$( { cat $(2); echo '$(4)'; } | sha256sum | cut -c1-64 ); \
	stamp=$(FLOW_BUILD)/$(1).stamp; \
	if [ -f $(3) ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	    echo "flow: $(1) is up to date"; \
	else \
	    rm -f $$stamp; \
	    echo "flow: running $(1), log in $(FLOW_BUILD)/logs/$(1).log"; \
	    start=$$(date +%s); \
	    { cd $(FLOW_ROOT) && ( $(4) ) 2>&1; echo $$? > $(FLOW_BUILD)/logs/$(1).status; } \
	        | tee $(FLOW_BUILD)/logs/$(1).log \
	        | grep -E '^(flow|floorplan|scan|grid|slices|place|check|detail|check_floorplan):|ERROR|^Error' ; \
	    status=$$(cat $(FLOW_BUILD)/logs/$(1).status); \
	    echo "flow: $(1) took $$(( $$(date +%s) - start )) s"; \
	    if [ "$$status" != 0 ]; then echo "flow: $(1) failed"; exit 1; fi; \
	    if [ ! -f $(3) ]; then echo "flow: $(1) wrote no $(3)"; exit 1; fi; \
	    echo $$hash > $$stamp; \
	fi
endef

.PHONY: synth floorplan scan grid slices place place-check repair detail flow-clean

# synthesis, in OpenROAD-flow-scripts
synth:
	$(call flow_stage,synth,$(FLOW_RTL) $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/constraints/func.sdc,$(FLOW_SYNTH_DB),\
	    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL TMPDIR=/tmp make -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD)/orfs \
	    VERILOG_FILES="$(FLOW_RTL)" NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" clean_synth synth)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_BUILD)/synth.stamp $(FLOW_ROOT)/flow/floorplan.tcl $(FLOW_COMMON),$(FLOW_BUILD)/2_floorplan.odb,$(call FLOW_TCL,floorplan))

scan: floorplan
	$(call flow_stage,scan,$(FLOW_BUILD)/floorplan.stamp $(FLOW_ROOT)/flow/scan.tcl $(FLOW_COMMON),$(FLOW_BUILD)/3_scan.odb,$(call FLOW_TCL,scan))

grid: scan
	$(call flow_stage,grid,$(FLOW_BUILD)/scan.stamp $(FLOW_ROOT)/flow/grid.tcl $(FLOW_COMMON),$(FLOW_BUILD)/4_grid.odb,$(call FLOW_TCL,grid))

slices: grid
	$(call flow_stage,slices,$(FLOW_BUILD)/grid.stamp $(FLOW_ROOT)/flow/slices.tcl $(FLOW_COMMON),$(FLOW_BUILD)/5_slices.odb,$(call FLOW_TCL,slices))

place: slices
	$(call flow_stage,place,$(FLOW_BUILD)/slices.stamp $(FLOW_ROOT)/flow/place.tcl $(FLOW_COMMON),$(FLOW_BUILD)/6_place.odb,$(call FLOW_TCL,place))

# checks on the placed database, run in CI
place-check: place
	$(call flow_stage,place-check,$(FLOW_BUILD)/place.stamp $(FLOW_ROOT)/flow/check.tcl $(FLOW_ROOT)/scripts/check_floorplan.tcl $(FLOW_COMMON) $(FLOW_ROOT)/constraints/shift.sdc,$(FLOW_BUILD)/reports/check_floorplan.txt,\
	    FLOW_MODE=func $(call FLOW_TCL,check) && FLOW_MODE=shift $(call FLOW_TCL,check) && \
	    $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl)

repair: place
	$(call flow_stage,repair,$(FLOW_BUILD)/place.stamp $(FLOW_ROOT)/flow/repair.tcl $(FLOW_COMMON),$(FLOW_BUILD)/7_repair.odb,$(call FLOW_TCL,repair))

detail: repair
	$(call flow_stage,detail,$(FLOW_BUILD)/repair.stamp $(FLOW_ROOT)/flow/detail.tcl $(FLOW_COMMON),$(FLOW_BUILD)/8_detail.odb,$(call FLOW_TCL,detail))

flow-clean:
	rm -rf $(FLOW_BUILD)
