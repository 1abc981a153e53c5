# soria_mdr clock tree, routing and finishing
# Included after flow.mk, whose flow_stage macro, FLOW_BUILD and FLOW_TCL these stages share.

FLOW_PYTHON   ?= $(or $(PYTHON_EXE),python3)
KLAYOUT       ?= klayout
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_LEFS     := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach flavour,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                 $(FLOW_PLATFORM)/lef/fakeram_256x64.lef $(FLOW_PLATFORM)/lef/fakeram7_256x32.lef
FLOW_GDS      := $(foreach flavour,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# Stream the GDS
# KLayout reads the LEFs relative to the DEF's folder, so the technology file is written there.
# The cells stay instances. The SRAMs have no layout in the kit and stay empty.
FLOW_STREAM = $(FLOW_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_PLATFORM)/KLayout/asap7.lyt --output $(FLOW_BUILD)/klayout.lyt \
	    --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_BUILD) && \
	    GDS_ALLOW_EMPTY="fakeram.*" $(KLAYOUT) -zz -rd design_name=soria_mdr \
	    -rd in_def=$(FLOW_BUILD)/6_final.def -rd in_files="$(FLOW_GDS)" -rd seal_file= \
	    -rd out_file=$(FLOW_BUILD)/6_final.gds -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py

.PHONY: cts groute route eco finish views

cts: detail
	$(call flow_stage,cts,$(FLOW_BUILD)/detail.stamp $(FLOW_ROOT)/flow/cts.tcl $(FLOW_COMMON),$(FLOW_BUILD)/9_cts.odb,$(call FLOW_TCL,cts))

groute: cts
	$(call flow_stage,groute,$(FLOW_BUILD)/cts.stamp $(FLOW_ROOT)/flow/route.tcl $(FLOW_COMMON),$(FLOW_BUILD)/10_groute.odb,\
	    FLOW_ROUTE=global $(call FLOW_TCL,route))

route: groute
	$(call flow_stage,route,$(FLOW_BUILD)/groute.stamp $(FLOW_ROOT)/flow/route.tcl $(FLOW_COMMON),$(FLOW_BUILD)/11_route.odb,\
	    FLOW_ROUTE=detail $(call FLOW_TCL,route))

# The swap rounds end when the extracted block meets setup and hold at both corners, and the stage
# fails if five rounds don't get there.
eco: route
	$(call flow_stage,eco,$(FLOW_BUILD)/route.stamp $(FLOW_ROOT)/flow/eco.tcl $(FLOW_COMMON),$(FLOW_BUILD)/12_eco.odb,\
	    FLOW_ECO=repair $(call FLOW_TCL,eco) && FLOW_ECO=route $(call FLOW_TCL,eco) && \
	    for round in 1 2 3 4 5; do \
	        FLOW_ECO=swap $(call FLOW_TCL,eco) || exit 1; \
	        if [ -f $(FLOW_BUILD)/12_eco.closed ]; then break; fi; \
	        FLOW_ECO=apply $(call FLOW_TCL,eco) || exit 1; \
	    done && test -f $(FLOW_BUILD)/12_eco.closed)

finish: eco
	$(call flow_stage,finish,$(FLOW_BUILD)/eco.stamp $(FLOW_ROOT)/flow/finish.tcl $(FLOW_COMMON),$(FLOW_BUILD)/6_final.gds,\
	    $(call FLOW_TCL,finish) && $(FLOW_STREAM))

# Liberty views of every corner, each in a session of its own, and the shift mode's SDC
views: finish
	$(call flow_stage,views,$(FLOW_BUILD)/finish.stamp $(FLOW_ROOT)/flow/finish.tcl $(FLOW_ROOT)/flow/clock_gate_liberty.tcl $(FLOW_COMMON) $(FLOW_ROOT)/constraints/shift.sdc,\
	    $(FLOW_BUILD)/views/soria_mdr_shift.sdc,\
	    for view in slow typical fast shift; do FLOW_VIEW=$$view $(call FLOW_TCL,finish) || exit 1; done)
