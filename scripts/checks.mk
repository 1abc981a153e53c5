# soria_mdr project checks

CHECKS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD   ?= $(CHECKS_ROOT)/build/checks
CHECKS_TIMEOUT ?= 900
OPENROAD       ?= openroad
PYTHON         ?= $(or $(PYTHON_EXE),python3)

# inputs
# NETLIST given on the command line is used by check-scan too. Without it, check-scan writes a
# netlist from DB, because the synthesized netlist has no scan flops yet.
CHECKS_SYNTH := $(CHECKS_ROOT)/build/flow/orfs/results/asap7/soria_mdr/base
DB           ?= $(CHECKS_ROOT)/build/flow/6_place.odb
SLICES       ?= $(dir $(DB))slices.tsv
# The scan-enable check times the routed block on its own parasitics, so it reads the final
# database and the SPEF beside it rather than DB.
SCAN_ENABLE_DB ?= $(CHECKS_ROOT)/build/flow/6_final.odb
ifeq ($(origin NETLIST),undefined)
NETLIST      := $(firstword $(wildcard $(CHECKS_ROOT)/build/flow/1_synth.v $(CHECKS_SYNTH)/1_synth.v) $(CHECKS_SYNTH)/1_2_yosys.v)
SCAN_NETLIST := $(CHECKS_BUILD)/scan/$(notdir $(basename $(DB))).v
else
SCAN_NETLIST := $(NETLIST)
endif

CHECKS_TCL = CHECK_DATABASE=$(1) $(OPENROAD) -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/$(2).tcl

# Run one check and keep its log
# A check passes only with exit status 0 and its own PASS line, so a missing input, a crash, a
# time-out or a check that stopped early fails.
#   $(1) the prefix of the check's lines, $(2) command
define checks_run
	@$(FLOW_HOME_CHECK)mkdir -p $(CHECKS_BUILD)
	@{ cd $(CHECKS_ROOT) && timeout $(CHECKS_TIMEOUT) env $(2) 2>&1; echo $$? > $(CHECKS_BUILD)/$(1).status; } \
	    | tee $(CHECKS_BUILD)/$(1).log
	@status=$$(cat $(CHECKS_BUILD)/$(1).status); \
	if [ "$$status" = 124 ]; then echo "$(1): FAIL, ran past $(CHECKS_TIMEOUT) s"; exit 1; fi; \
	if [ "$$status" != 0 ]; then echo "$(1): FAIL, exit status $$status"; exit 1; fi; \
	grep -q '^$(1): PASS' $(CHECKS_BUILD)/$(1).log || { echo "$(1): FAIL, no PASS line in the log"; exit 1; }
endef

.PHONY: checks check-latency check-slices check-slvt check-scan check-xreset check-scan-enable check-cells

checks: check-latency check-slices check-slvt check-scan check-xreset check-scan-enable

check-latency:
	$(call checks_run,latency,$(call CHECKS_TCL,$(DB),check_latency))

check-slices:
	$(call checks_run,slices,CHECK_SLICES=$(SLICES) $(call CHECKS_TCL,$(DB),check_slices))

check-slvt:
	$(call checks_run,slvt,$(call CHECKS_TCL,$(DB),check_slvt))

check-scan: $(CHECKS_BUILD)/cells/asap7_cells.v $(SCAN_NETLIST)
	$(call checks_run,scan,$(PYTHON) scripts/scan_shift.py --cells $(CHECKS_BUILD)/cells/asap7_cells.v \
	    --work $(CHECKS_BUILD)/scan $(SCAN_NETLIST))

check-xreset: $(CHECKS_BUILD)/cells/asap7_cells.v
	$(call checks_run,xreset,scripts/reset_xcheck.sh --cells $(CHECKS_BUILD)/cells/asap7_cells.v $(NETLIST))

check-scan-enable:
	$(call checks_run,scan_enable,OPENROAD=$(OPENROAD) CHECK_SCAN_ENABLE_WORK=$(CHECKS_BUILD)/scan_enable \
	    $(call CHECKS_TCL,$(SCAN_ENABLE_DB),check_scan_enable))

check-cells: $(CHECKS_BUILD)/cells/asap7_cells.v

# Write a netlist from a database for the scan simulation
$(CHECKS_BUILD)/scan/%.v: $(DB)
	@mkdir -p $(dir $@)
	@echo "read_db $(DB); write_verilog $@.partial" > $(CHECKS_BUILD)/scan/write_netlist.tcl
	$(OPENROAD) -no_init -no_splash -exit $(CHECKS_BUILD)/scan/write_netlist.tcl > $(CHECKS_BUILD)/scan/write_netlist.log 2>&1 \
	    || { tail -5 $(CHECKS_BUILD)/scan/write_netlist.log; exit 1; }
	mv $@.partial $@

# Cell models
# The kit's Verilog models cover RVT only, so every flavour is modelled from its Liberty
# functions instead. Liberty gives clock gates no function, so the project's model of
# ICGx1_ASAP7_75t_R is copied under the name of each other clock gate. Taps, fill and decap get
# empty modules.
CHECKS_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_LEF     := $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CHECKS_LIBERTY_COPIES := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach flavour,LVT RVT SLVT,$(group)_$(flavour).lib))

$(CHECKS_BUILD)/cells/asap7_cells.v: $(CHECKS_ROOT)/sim/models/ICGx1_ASAP7_75t_R.v
	@mkdir -p $(dir $@)
	@echo "checks: writing cell models from Liberty into $@"
	@for flavour in LVT RVT SLVT; do \
	    for group in AO INVBUF OA SIMPLE; do \
	        zcat $(CHECKS_LIBERTY)/asap7sc7p5t_$${group}_$${flavour}_TT_nldm_*.lib.gz > $(dir $@)$${group}_$${flavour}.lib || exit 1; \
	    done; \
	    cat $(CHECKS_LIBERTY)/asap7sc7p5t_SEQ_$${flavour}_TT_nldm_*.lib > $(dir $@)SEQ_$${flavour}.lib || exit 1; \
	done
	@yosys -q -l $(dir $@)yosys.log -p "$(foreach lib,$(CHECKS_LIBERTY_COPIES),read_liberty -ignore_miss_func $(dir $@)$(lib);) write_verilog -noattr $@.partial"
	@awk '/^MACRO/ { name = $$2 } /CLASS CORE (SPACER|WELLTAP)|CLASS ENDCAP/ { print "module " name "; endmodule" }' \
	    $(CHECKS_LEF) | sort -u >> $@.partial
	@for gate in $$(awk '/^MACRO ICG/ { print $$2 }' $(CHECKS_LEF) | grep -v '^ICGx1_ASAP7_75t_R$$' | sort -u); do \
	    sed "s/\bICGx1_ASAP7_75t_R\b/$$gate/" $(CHECKS_ROOT)/sim/models/ICGx1_ASAP7_75t_R.v >> $@.partial; \
	done
	@mv $@.partial $@
	@echo "checks: $$(grep -c '^module' $@) cell models"

# Bad inputs
# Each demonstration writes a damaged copy of its input under build/checks/demo and passes only
# when the check rejects it with its own FAIL line.
CHECKS_DEMO := $(CHECKS_BUILD)/demo

# Run one check on a bad input
#   $(1) the prefix of the check's lines, $(2) log name, $(3) command
define checks_expect_fail
	@mkdir -p $(CHECKS_DEMO)
	@{ cd $(CHECKS_ROOT) && timeout $(CHECKS_TIMEOUT) env $(3) 2>&1; echo $$? > $(CHECKS_DEMO)/$(2).status; } \
	    > $(CHECKS_DEMO)/$(2).log
	@grep -E '^$(1):.*FAIL' $(CHECKS_DEMO)/$(2).log | head -8
	@status=$$(cat $(CHECKS_DEMO)/$(2).status); \
	if [ "$$status" = 0 ] || ! grep -q '^$(1): FAIL' $(CHECKS_DEMO)/$(2).log; then \
	    echo "demo: $(2) was not rejected (exit status $$status), see $(CHECKS_DEMO)/$(2).log"; exit 1; fi; \
	echo "demo: $(2) rejected as it should be"
endef

# Bypass the repeater register of bits 5 and 40
define CHECKS_BYPASS_TCL
read_db $$::env(CHECK_DATABASE)
set block [ord::get_db_block]
foreach inst [$$block getInsts] {
    if {![regexp {^u_aligner\.repeat_data\\\[(5|40)\\\]} [$$inst getName]]} continue
    set input [[$$inst findITerm D] getNet]
    foreach iterm [[[$$inst findITerm QN] getNet] getITerms] {
        if {[$$iterm isInputSignal]} {
            $$iterm disconnect
            $$iterm connect $$input
        }
    }
    puts "demo: removed [$$inst getName]"
    odb::dbInst_destroy $$inst
}
write_db $$::env(DEMO_OUTPUT)
endef

# Move one output register 5 um east
define CHECKS_MOVE_TCL
read_db $$::env(CHECK_DATABASE)
set block [ord::get_db_block]
foreach inst [$$block getInsts] {
    if {![regexp {^u_aligner\.out_data\\\[20\\\]} [$$inst getName]]} continue
    lassign [$$inst getLocation] x y
    $$inst setPlacementStatus PLACED
    $$inst setLocation [expr {$$x + 5 * [$$block getDefUnits]}] $$y
    puts "demo: moved [$$inst getName] 5 um east"
}
write_db $$::env(DEMO_OUTPUT)
endef

# Swap every RVT cell for its SLVT twin
define CHECKS_SWAP_TCL
read_db $$::env(CHECK_DATABASE)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regsub {_ASAP7_75t_R$$} [[$$inst getMaster] getName] _ASAP7_75t_SL twin]} continue
    set master [$$db findMaster $$twin]
    if {$$master ne "NULL" && [$$inst swapMaster $$master]} {
        incr swapped
    }
}
puts "demo: swapped $$swapped cells to SLVT"
write_db $$::env(DEMO_OUTPUT)
endef

# Write a clean scan netlist, one with a chain cut and one with a chain flop unclocked
# The flow leaves each scan_out port's old tie buffer on a net with the port's name, and
# write_verilog then gives the port two drivers. The clean netlist drops those buffers.
define CHECKS_SCAN_TCL
read_db $$::env(CHECK_DATABASE)
set block [ord::get_db_block]
for {set chain 0} {$$chain < 9} {incr chain} {
    set stale [$$block findNet scan_out\[$$chain\]]
    if {$$stale eq "NULL" || $$stale eq [[$$block findBTerm scan_out\[$$chain\]] getNet]} continue
    foreach iterm [$$stale getITerms] {
        if {![$$iterm isOutputSignal]} continue
        set buffer [$$iterm getInst]
        set tie [[[$$buffer findITerm A] getNet] getITerms]
        foreach tie_iterm $$tie {
            if {[string match TIE* [[[$$tie_iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$$tie_iterm getInst]
            }
        }
        odb::dbInst_destroy $$buffer
    }
    odb::dbNet_destroy $$stale
}
write_verilog $$::env(DEMO_OUTPUT)/clean.v
set flops {}
foreach inst [$$block getInsts] {
    if {[string match SDFH* [[$$inst getMaster] getName]]} {
        lappend flops $$inst
    }
}
set middle [lindex $$flops [expr {[llength $$flops] / 2}]]
set scan_net [[$$middle findITerm SI] getNet]
[$$middle findITerm SI] disconnect
puts "demo: opened SI of [$$middle getName]"
write_verilog $$::env(DEMO_OUTPUT)/cut.v
[$$middle findITerm SI] connect $$scan_net
[$$middle findITerm CLK] disconnect
puts "demo: opened CLK of [$$middle getName]"
write_verilog $$::env(DEMO_OUTPUT)/clock.v
endef

export CHECKS_BYPASS_TCL CHECKS_MOVE_TCL CHECKS_SWAP_TCL CHECKS_SCAN_TCL

.PHONY: check-demos demo-latency demo-slices demo-slvt demo-scan demo-xreset check-scan-enable-demo

check-demos: demo-latency demo-slices demo-slvt demo-scan demo-xreset check-scan-enable-demo

demo-latency:
	@mkdir -p $(CHECKS_DEMO)
	@printf '%s\n' "$$CHECKS_BYPASS_TCL" > $(CHECKS_DEMO)/bypass.tcl
	DEMO_OUTPUT=$(CHECKS_DEMO)/bypass.odb CHECK_DATABASE=$(DB) $(OPENROAD) -no_init -no_splash -exit $(CHECKS_DEMO)/bypass.tcl
	$(call checks_expect_fail,latency,latency_bypass,$(call CHECKS_TCL,$(CHECKS_DEMO)/bypass.odb,check_latency))

demo-slices:
	@mkdir -p $(CHECKS_DEMO)
	@printf '%s\n' "$$CHECKS_MOVE_TCL" > $(CHECKS_DEMO)/move.tcl
	DEMO_OUTPUT=$(CHECKS_DEMO)/moved.odb CHECK_DATABASE=$(DB) $(OPENROAD) -no_init -no_splash -exit $(CHECKS_DEMO)/move.tcl
	$(call checks_expect_fail,slices,slices_moved,CHECK_SLICES=$(SLICES) $(call CHECKS_TCL,$(CHECKS_DEMO)/moved.odb,check_slices))

demo-slvt:
	@mkdir -p $(CHECKS_DEMO)
	@printf '%s\n' "$$CHECKS_SWAP_TCL" > $(CHECKS_DEMO)/swap.tcl
	DEMO_OUTPUT=$(CHECKS_DEMO)/swapped.odb CHECK_DATABASE=$(DB) $(OPENROAD) -no_init -no_splash -exit $(CHECKS_DEMO)/swap.tcl
	$(call checks_expect_fail,slvt,slvt_swapped,$(call CHECKS_TCL,$(CHECKS_DEMO)/swapped.odb,check_slvt))

demo-scan: $(CHECKS_BUILD)/cells/asap7_cells.v
	@mkdir -p $(CHECKS_DEMO)/scan
	@printf '%s\n' "$$CHECKS_SCAN_TCL" > $(CHECKS_DEMO)/scan.tcl
	DEMO_OUTPUT=$(CHECKS_DEMO)/scan CHECK_DATABASE=$(DB) $(OPENROAD) -no_init -no_splash -exit $(CHECKS_DEMO)/scan.tcl
	@$(PYTHON) scripts/scan_shift.py --cells $(CHECKS_BUILD)/cells/asap7_cells.v --work $(CHECKS_DEMO)/scan/clean \
	    $(CHECKS_DEMO)/scan/clean.v > $(CHECKS_DEMO)/scan_clean.log 2>&1 \
	    || { tail -3 $(CHECKS_DEMO)/scan_clean.log; echo "demo: the clean netlist does not pass"; exit 1; }
	@tail -1 $(CHECKS_DEMO)/scan_clean.log
	$(call checks_expect_fail,scan,scan_cut,$(PYTHON) scripts/scan_shift.py --cells $(CHECKS_BUILD)/cells/asap7_cells.v \
	    --work $(CHECKS_DEMO)/scan/cut $(CHECKS_DEMO)/scan/cut.v)
	$(call checks_expect_fail,scan,scan_clock,$(PYTHON) scripts/scan_shift.py --cells $(CHECKS_BUILD)/cells/asap7_cells.v \
	    --work $(CHECKS_DEMO)/scan/clock $(CHECKS_DEMO)/scan/clock.v)

# Take the reset away from aln_valid's output register, so that it holds its unknown start value
demo-xreset:
	@rm -rf $(CHECKS_DEMO)/rtl
	@mkdir -p $(CHECKS_DEMO)/rtl
	@cp $(CHECKS_ROOT)/rtl/*.sv $(CHECKS_DEMO)/rtl/
	sed -i 's/out_valid <= 1.b0;/out_valid <= out_valid;/' $(CHECKS_DEMO)/rtl/soria_aligner.sv
	@grep -q 'out_valid <= out_valid;' $(CHECKS_DEMO)/rtl/soria_aligner.sv
	$(call checks_expect_fail,xreset,xreset_valid,XCHECK_WORK=$(CHECKS_DEMO)/xreset \
	    XCHECK_RTL="$$(cd $(CHECKS_ROOT) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
	    | sed 's|rtl/|$(CHECKS_DEMO)/rtl/|g')" scripts/reset_xcheck.sh)

# Open one scan flop's enable, then shorten the shift period to 1,500 ps
check-scan-enable-demo:
	$(call checks_expect_fail,scan_enable,scan_enable_pin,OPENROAD=$(OPENROAD) CHECK_SCAN_ENABLE_BREAK=pin \
	    CHECK_SCAN_ENABLE_WORK=$(CHECKS_DEMO)/scan_enable_pin $(call CHECKS_TCL,$(SCAN_ENABLE_DB),check_scan_enable))
	@grep -q '^scan_enable: untimed SDFH SE pin ' $(CHECKS_DEMO)/scan_enable_pin.log \
	    && grep -q '^scan_enable: FAIL, 1 of [0-9]* SDFH SE pins untimed' $(CHECKS_DEMO)/scan_enable_pin.log \
	    || { echo "demo: scan_enable_pin was not rejected for the open enable pin"; exit 1; }
	$(call checks_expect_fail,scan_enable,scan_enable_period,OPENROAD=$(OPENROAD) CHECK_SCAN_ENABLE_PERIOD_PS=1500 \
	    CHECK_SCAN_ENABLE_WORK=$(CHECKS_DEMO)/scan_enable_period $(call CHECKS_TCL,$(SCAN_ENABLE_DB),check_scan_enable))
	@grep -q '^scan_enable: FAIL,.*worst setup slack -' $(CHECKS_DEMO)/scan_enable_period.log \
	    || { echo "demo: scan_enable_period was not rejected for its setup slack"; exit 1; }
