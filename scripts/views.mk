# soria_mdr view read-back

VIEWS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_FLOW    ?= $(VIEWS_ROOT)/build/flow
VIEWS_OUTPUT  ?= $(VIEWS_ROOT)/build/readback
VIEWS_TIMEOUT ?= 900
OPENROAD      ?= openroad
STA           ?= sta
PYTHON        ?= $(or $(PYTHON_EXE),python3)
VIEWS_HOME_CHECK = $(if $(FLOW_HOME),,$(error FLOW_HOME is unset: set it to the OpenROAD-flow-scripts flow folder, which holds platforms/asap7))
VIEWS_MAKE     = $(MAKE) --no-print-directory -f $(VIEWS_ROOT)/scripts/views.mk

# Hand-off views
# Every view is named here and nowhere else, and a missing one fails views-check. ASAP7 has one
# set of extraction rules, so the three SPEF views are the same extraction.
VIEWS_CORNERS      := slow typical fast
VIEWS_MODES        := func shift
VIEWS_GDS          := $(VIEWS_FLOW)/6_final.gds
VIEWS_LEF          := $(VIEWS_FLOW)/views/soria_mdr.lef
VIEWS_NETLIST      := $(VIEWS_FLOW)/6_final.v
VIEWS_PG_NETLIST   := $(VIEWS_FLOW)/6_final_pg.v
VIEWS_LIBERTY_slow    := $(VIEWS_FLOW)/views/soria_mdr_slow.lib
VIEWS_LIBERTY_typical := $(VIEWS_FLOW)/views/soria_mdr_typical.lib
VIEWS_LIBERTY_fast    := $(VIEWS_FLOW)/views/soria_mdr_fast.lib
VIEWS_SPEF_slow       := $(VIEWS_FLOW)/views/soria_mdr_slow.spef
VIEWS_SPEF_typical    := $(VIEWS_FLOW)/views/soria_mdr_typical.spef
VIEWS_SPEF_fast       := $(VIEWS_FLOW)/views/soria_mdr_fast.spef
VIEWS_SDC_func     := $(VIEWS_FLOW)/views/soria_mdr_func.sdc
VIEWS_SDC_shift    := $(VIEWS_FLOW)/views/soria_mdr_shift.sdc
VIEWS := $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_PG_NETLIST) \
         $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LIBERTY_$(corner)) $(VIEWS_SPEF_$(corner))) \
         $(foreach mode,$(VIEWS_MODES),$(VIEWS_SDC_$(mode)))

# What the views are held to
VIEWS_DIE          := 224.208 140.130
VIEWS_TECH_LEF      = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
VIEWS_SIGNOFF      := $(VIEWS_ROOT)/build/signoff/soria_mdr/report.json
VIEWS_TOLERANCE_PS := 2
# htrans[0] only tells IDLE from BUSY, which the slave answers alike, so it reaches no cell and
# the Liberty views give it no arc. The timing read-back confirms that it has no load.
VIEWS_UNUSED_PORTS := htrans[0]

# Timing sessions run three at a time with two threads each, about 1.2 GB and 100 s apiece.
VIEWS_SESSIONS := 3
VIEWS_THREADS  := 2

# Read-back commands
#   lef and gds: $(1) the view; liberty: $(1) the view, $(2) output folder;
#   timing: $(1) mode, $(2) corner, $(3) SPEF, $(4) output folder
VIEWS_LEF_RUN = READBACK_TECH_LEF=$(VIEWS_TECH_LEF) READBACK_LEF=$(1) READBACK_RTL=$(VIEWS_ROOT)/rtl/soria_mdr.sv \
    READBACK_NETLIST=$(VIEWS_NETLIST) READBACK_PG_NETLIST=$(VIEWS_PG_NETLIST) READBACK_DIE="$(VIEWS_DIE)" \
    $(OPENROAD) -no_init -no_splash -threads 1 -exit $(VIEWS_ROOT)/scripts/readback_lef.tcl
VIEWS_GDS_RUN = $(PYTHON) $(VIEWS_ROOT)/scripts/readback_gds.py --die $(VIEWS_DIE) $(1)
VIEWS_LIBERTY_RUN = READBACK_LIBERTY=$(1) READBACK_NETLIST=$(VIEWS_NETLIST) READBACK_UNUSED_PORTS='$(VIEWS_UNUSED_PORTS)' \
    READBACK_OUTPUT=$(2) $(STA) -no_init -no_splash -exit $(VIEWS_ROOT)/scripts/readback_liberty.tcl
VIEWS_TIMING_RUN = READBACK_MODE=$(1) READBACK_CORNER=$(2) READBACK_SPEF=$(3) READBACK_OUTPUT=$(4) \
    READBACK_SDC=$(VIEWS_SDC_$(1)) READBACK_NETLIST=$(VIEWS_NETLIST) READBACK_SIGNOFF=$(VIEWS_SIGNOFF) \
    READBACK_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) READBACK_UNUSED_PORTS='$(VIEWS_UNUSED_PORTS)' \
    $(STA) -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(VIEWS_ROOT)/scripts/readback_timing.tcl

# Run one read-back and keep its log
# A read-back passes only with exit status 0 and its own PASS line, so a missing file, a crash,
# a time-out or a script that stopped early fails.
#   $(1) the prefix of its lines, $(2) log name, $(3) command
define views_run
	@$(VIEWS_HOME_CHECK)mkdir -p $(VIEWS_OUTPUT)
	@{ cd $(VIEWS_ROOT) && timeout $(VIEWS_TIMEOUT) env $(3) 2>&1; echo $$? > $(VIEWS_OUTPUT)/$(2).status; } \
	    | tee $(VIEWS_OUTPUT)/$(2).log | grep -E '^$(1):' || true
	@status=$$(cat $(VIEWS_OUTPUT)/$(2).status); \
	if [ "$$status" = 124 ]; then echo "$(1): FAIL, $(2) ran past $(VIEWS_TIMEOUT) s" | tee -a $(VIEWS_OUTPUT)/$(2).log; exit 1; fi; \
	if [ "$$status" != 0 ]; then echo "$(1): FAIL, $(2) exit status $$status" | tee -a $(VIEWS_OUTPUT)/$(2).log; exit 1; fi; \
	grep -q '^$(1): PASS' $(VIEWS_OUTPUT)/$(2).log || { echo "$(1): FAIL, $(2) has no PASS line" | tee -a $(VIEWS_OUTPUT)/$(2).log; exit 1; }
endef

VIEWS_LIBERTY_CHECKS := $(foreach corner,$(VIEWS_CORNERS),readback-liberty-$(corner))
VIEWS_TIMING_CHECKS  := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),readback-timing-$(mode)-$(corner)))
VIEWS_CHECKS         := readback-gds readback-lef $(VIEWS_LIBERTY_CHECKS) $(VIEWS_TIMING_CHECKS)

.PHONY: views-check views-check-demo views-present $(VIEWS_CHECKS)

views-present:
	@missing=0; \
	for view in $(sort $(VIEWS)); do \
	    if [ ! -s $$view ]; then echo "views: FAIL, missing view $$view"; missing=1; fi; \
	done; \
	if [ $$missing = 0 ]; then echo "views: all $(words $(sort $(VIEWS))) view files present"; fi; \
	exit $$missing

readback-gds:
	$(call views_run,gds,gds,$(call VIEWS_GDS_RUN,$(VIEWS_GDS)))

readback-lef:
	$(call views_run,lef,lef,$(call VIEWS_LEF_RUN,$(VIEWS_LEF)))

$(VIEWS_LIBERTY_CHECKS): readback-liberty-%:
	$(call views_run,liberty,liberty-$*,$(call VIEWS_LIBERTY_RUN,$(VIEWS_LIBERTY_$*),$(VIEWS_OUTPUT)))

$(VIEWS_TIMING_CHECKS): readback-timing-%:
	$(call views_run,timing,timing-$*,$(call VIEWS_TIMING_RUN,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(VIEWS_SPEF_$(word 2,$(subst -, ,$*))),$(VIEWS_OUTPUT)))

# Every read-back, then a summary
# The views are read as they stand and never rebuilt from here, so run this after make views. The
# read-backs run with -k, so one failure still leaves the others' results in the summary.
views-check:
	@$(VIEWS_HOME_CHECK)mkdir -p $(VIEWS_OUTPUT)
	@rm -f $(VIEWS_OUTPUT)/*.status $(VIEWS_OUTPUT)/summary.txt
	@start=$$(date +%s); \
	$(VIEWS_MAKE) views-present || exit 1; \
	$(VIEWS_MAKE) -k -j $(VIEWS_SESSIONS) $(VIEWS_CHECKS); \
	failed=0; \
	{ for check in $(VIEWS_CHECKS:readback-%=%); do \
	      log=$(VIEWS_OUTPUT)/$$check.log; \
	      if [ "$$(cat $(VIEWS_OUTPUT)/$$check.status 2>/dev/null)" = 0 ] && grep -q '^[a-z]*: PASS' $$log; then \
	          printf '%-20s PASS\n' $$check; \
	          continue; \
	      fi; \
	      printf '%-20s FAIL\n' $$check; \
	      failed=$$((failed + 1)); \
	      reasons=$$(grep ': FAIL, ' $$log | grep -v -e 'WNS' -e 'exit status'); \
	      if [ -z "$$reasons" ] && grep -q ': FAIL, .*WNS' $$log; then \
	          reasons="WNS differs from sign-off by more than $(VIEWS_TOLERANCE_PS) ps"; fi; \
	      if [ -z "$$reasons" ]; then reasons=$$(tail -3 $$log); fi; \
	      echo "$$reasons" | sed 's/^/    /'; \
	  done; \
	  echo; \
	  for check in $(VIEWS_TIMING_CHECKS:readback-%=%); do \
	      grep -h 'WNS' $(VIEWS_OUTPUT)/$$check.log | sed 's/^timing: \(FAIL, \)\{0,1\}//'; \
	  done; \
	  echo; \
	  if [ $$failed = 0 ]; then echo "views-check: PASS"; else echo "views-check: FAIL, $$failed of $(words $(VIEWS_CHECKS)) read-backs failed"; fi; \
	  echo "views-check: took $$(( $$(date +%s) - start )) s"; \
	} > $(VIEWS_OUTPUT)/summary.txt; \
	echo "views-check: summary in $(VIEWS_OUTPUT)/summary.txt"; \
	cat $(VIEWS_OUTPUT)/summary.txt; \
	[ $$failed = 0 ]

# Broken views
# Each demonstration writes a damaged copy of one view under build/readback/demo and passes only
# when the read-back rejects it with the FAIL line that names the damage.
VIEWS_DEMO := $(VIEWS_OUTPUT)/demo

# Run one read-back on a broken view
#   $(1) the prefix of its lines, $(2) log name, $(3) expected text after FAIL, $(4) command
define views_expect_fail
	@mkdir -p $(VIEWS_DEMO)
	@{ cd $(VIEWS_ROOT) && timeout $(VIEWS_TIMEOUT) env $(4) 2>&1; echo $$? > $(VIEWS_DEMO)/$(2).status; } \
	    > $(VIEWS_DEMO)/$(2).log
	@grep -E '^$(1): FAIL, ' $(VIEWS_DEMO)/$(2).log | head -4
	@status=$$(cat $(VIEWS_DEMO)/$(2).status); \
	if [ "$$status" = 0 ] || ! grep -qE '^$(1): FAIL.*$(3)' $(VIEWS_DEMO)/$(2).log; then \
	    echo "demo: $(2) was not caught (exit status $$status), see $(VIEWS_DEMO)/$(2).log"; exit 1; fi; \
	echo "demo: $(2) caught"
endef

VIEWS_DEMOS := demo-view-missing demo-lef-pin demo-liberty-arcs demo-liberty-clock demo-gds-outline demo-spef-net

.PHONY: $(VIEWS_DEMOS)

# Name a per-corner SPEF that the flow does not write
demo-view-missing:
	$(call views_expect_fail,views,view_missing,missing view .*missing_slow.spef,\
	    $(VIEWS_MAKE) views-present VIEWS_SPEF_slow=$(VIEWS_DEMO)/missing_slow.spef)

# Remove the pin of aln_data[5] from the abstract
demo-lef-pin:
	@mkdir -p $(VIEWS_DEMO)
	awk '/^  PIN aln_data\[5\]$$/ { skip = 1 } !skip { print } /^  END aln_data\[5\]$$/ { skip = 0 }' \
	    $(VIEWS_LEF) > $(VIEWS_DEMO)/pin.lef
	$(call views_expect_fail,lef,lef_pin,port aln_data\[5\] has no pin,$(call VIEWS_LEF_RUN,$(VIEWS_DEMO)/pin.lef))

# Remove the setup and hold arcs of adc_data[5] from the slow view
demo-liberty-arcs:
	@mkdir -p $(VIEWS_DEMO)/arcs
	awk '/^    pin\("adc_data\[5\]"\)/ { pin = 1 } pin && /^      timing\(\)/ { skip = 1 } !skip { print } \
	    skip && /^      }$$/ { skip = 0 } pin && /^    }$$/ { pin = 0 }' \
	    $(VIEWS_LIBERTY_slow) > $(VIEWS_DEMO)/arcs/soria_mdr_slow.lib
	$(call views_expect_fail,liberty,liberty_arcs,adc_data\[5\] has no timing arc,\
	    $(call VIEWS_LIBERTY_RUN,$(VIEWS_DEMO)/arcs/soria_mdr_slow.lib,$(VIEWS_DEMO)/arcs))

# Take the clock attribute off hclk in the fast view
demo-liberty-clock:
	@mkdir -p $(VIEWS_DEMO)/clock
	awk '/^    pin\("hclk"\)/ { pin = 1 } pin && /clock : true;/ { pin = 0; next } { print }' \
	    $(VIEWS_LIBERTY_fast) > $(VIEWS_DEMO)/clock/soria_mdr_fast.lib
	$(call views_expect_fail,liberty,liberty_clock,hclk is no clock pin,\
	    $(call VIEWS_LIBERTY_RUN,$(VIEWS_DEMO)/clock/soria_mdr_fast.lib,$(VIEWS_DEMO)/clock))

# Add a stray M1 shape 1 um past the east edge of the layout
demo-gds-outline:
	@mkdir -p $(VIEWS_DEMO)
	$(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    layout.top_cell().shapes(layout.layer(10, 0)).insert(db.DBox(224.0, 10.0, 225.208, 10.5)); layout.write(sys.argv[2])' \
	    $(VIEWS_GDS) $(VIEWS_DEMO)/outline.gds
	$(call views_expect_fail,gds,gds_outline,outline differs,$(call VIEWS_GDS_RUN,$(VIEWS_DEMO)/outline.gds))

# Drop the parasitics of the first net from the SPEF and time func at the slow corner
demo-spef-net:
	@mkdir -p $(VIEWS_DEMO)/spef
	awk '$$1 == "*D_NET" { nets++ } $$1 == "*D_NET" && nets == 1 { skip = 1 } !skip { print } skip && $$1 == "*END" { skip = 0 }' \
	    $(VIEWS_SPEF_slow) > $(VIEWS_DEMO)/spef/net.spef
	$(call views_expect_fail,timing,spef_net,has loads but no parasitics,\
	    $(call VIEWS_TIMING_RUN,func,slow,$(VIEWS_DEMO)/spef/net.spef,$(VIEWS_DEMO)/spef))

views-check-demo:
	@start=$$(date +%s); \
	if $(VIEWS_MAKE) -k -j $(VIEWS_SESSIONS) $(VIEWS_DEMOS); then \
	    echo "demo: every broken view was caught, took $$(( $$(date +%s) - start )) s"; \
	else \
	    echo "demo: FAIL, a broken view was not caught, took $$(( $$(date +%s) - start )) s"; exit 1; \
	fi
