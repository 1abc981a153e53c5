# soria_mdr release 1.1 ECO

ECO_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
# The patched copy is named from the project root, because design.json paths are read from there.
ECO_SRC    := build/eco/src
ECO_PATCHES := $(ECO_ROOT)/eco/rtl.patch $(wildcard $(ECO_ROOT)/eco/model.patch $(ECO_ROOT)/eco/gen_cases.patch $(ECO_ROOT)/eco/tb.patch)
ECO_CASES  := tests/cases/release_1_1

.PHONY: eco-src

include $(ECO_ROOT)/eco/bench.mk

# Copy the frozen sources and patch the copy
# The copy's design.json names the patched files, and its bench reads the cases of release 1.1.
eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv model/*.py) tests/gen_cases.py
	@echo "eco: copying the frozen sources into $(ECO_SRC)"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp tests/gen_cases.py $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$(basename $$patch)"; \
	    patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	$(PYTHON) $(ECO_ROOT)/eco/design_copy.py design.json $(ECO_SRC) $(ECO_CASES) > $@.partial
	mv $@.partial $@

# Resynthesize the patched RTL with the release's synthesis settings
ECO_FLOW     := $(ECO_ROOT)/build/eco/flow
ECO_RTL      := $(patsubst $(FLOW_ROOT)/rtl/%,$(ECO_ROOT)/$(ECO_SRC)/rtl/%,$(FLOW_RTL))
ECO_SYNTH    := $(ECO_FLOW)/orfs/results/asap7/soria_mdr/base
ECO_SYNTH_DB := $(ECO_SYNTH)/1_synth.odb

.PHONY: eco-synth

eco-synth: FLOW_BUILD := $(ECO_FLOW)
eco-synth: eco-src
	$(call flow_stage,eco-synth,$(ECO_RTL) $(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/constraints/func.sdc,$(ECO_SYNTH_DB),\
	    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL TMPDIR=/tmp make -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(ECO_FLOW)/orfs \
	    VERILOG_FILES="$(ECO_RTL)" NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" clean_synth synth)

# ECO stages on the release's final database
# Each stage reads the database of the one before it under build/eco/flow and, as in the release's
# flow, runs again only when the hash of its inputs differs from its stamp. The release's final
# stamp is an input of the first, so a new release database reruns them all.
ECO_RELEASE   ?= $(FLOW_ROOT)/build/flow
ECO_START     := $(ECO_RELEASE)/6_final.odb
ECO_COMMON    := $(ECO_ROOT)/eco/eco.tcl $(FLOW_COMMON) $(FLOW_ROOT)/constraints/shift.sdc
ECO_STEP      = ECO_START=$(ECO_START) ECO_EDITS=$(ECO_FLOW)/eco_edits.tsv ECO_STEP=$(1) \
    $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit $(ECO_ROOT)/eco/eco.tcl
ECO_LIBERTY   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_JSON_LIBS  = $(foreach vt,LVT RVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ECO_LIBERTY)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
    $(wildcard $(ECO_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib)) $(ECO_LIBERTY)/fakeram_256x64.lib $(ECO_LIBERTY)/fakeram7_256x32.lib

.PHONY: eco-edits eco-edit eco-place eco-route eco-close eco-finish eco-views eco-build

# Everything after the release: the release's views first, then the ECO's
eco-build: views
	$(MAKE) --no-print-directory eco-views

eco-edits eco-edit eco-place eco-route eco-close eco-finish eco-views: FLOW_BUILD := $(ECO_FLOW)

# List the cones to copy
# Yosys writes the resynthesized netlist as JSON, with the kit's Liberty for pin directions.
eco-edits: eco-synth
	$(call flow_stage,eco-edits,$(ECO_FLOW)/eco-synth.stamp $(ECO_RELEASE)/synth.stamp $(ECO_ROOT)/eco/cones.py $(ECO_ROOT)/eco/changed_registers $(ECO_ROOT)/eco/removed_registers,$(ECO_FLOW)/eco_edits.tsv,\
	    yosys -q -p "$(foreach lib,$(ECO_JSON_LIBS),read_liberty -lib $(lib);) read_verilog $(ECO_SYNTH)/1_2_yosys.v; hierarchy -top soria_mdr; write_json $(ECO_FLOW)/synth.json" && \
	    $(PYTHON) $(ECO_ROOT)/eco/cones.py $(ECO_FLOW)/synth.json --old-netlist $(ECO_RELEASE)/orfs/results/asap7/soria_mdr/base/1_2_yosys.v \
	        --changed $(ECO_ROOT)/eco/changed_registers --removed $(ECO_ROOT)/eco/removed_registers --output $(ECO_FLOW)/eco_edits.tsv)

eco-edit: eco-edits
	$(call flow_stage,eco-edit,$(ECO_FLOW)/eco-edits.stamp $(ECO_RELEASE)/finish.stamp $(ECO_COMMON),$(ECO_FLOW)/13_eco_edit.odb,$(call ECO_STEP,edit))

eco-place: eco-edit
	$(call flow_stage,eco-place,$(ECO_FLOW)/eco-edit.stamp $(ECO_COMMON),$(ECO_FLOW)/14_eco_place.odb,$(call ECO_STEP,place))

eco-route: eco-place
	$(call flow_stage,eco-route,$(ECO_FLOW)/eco-place.stamp $(ECO_COMMON),$(ECO_FLOW)/15_eco_route.odb,$(call ECO_STEP,route))

# Close timing in the release's own swap rounds
# The routed ECO database and its extraction are the start of flow/eco.tcl's swap and apply
# rounds, which end when the extracted block meets setup and hold at both corners.
eco-close: eco-route
	$(call flow_stage,eco-close,$(ECO_FLOW)/eco-route.stamp $(FLOW_ROOT)/flow/eco.tcl $(ECO_COMMON),$(ECO_FLOW)/12_eco.odb,\
	    rm -f $(ECO_FLOW)/12_eco.closed $(ECO_FLOW)/12_eco_swaps.tsv && \
	    cp $(ECO_FLOW)/15_eco_route.odb $(ECO_FLOW)/12_eco.odb && cp $(ECO_FLOW)/15_eco_route.spef $(ECO_FLOW)/12_eco.spef && \
	    for round in 1 2 3 4 5; do \
	        FLOW_ECO=swap $(call FLOW_TCL,eco) || exit 1; \
	        if [ -f $(ECO_FLOW)/12_eco.closed ]; then break; fi; \
	        FLOW_ECO=apply $(call FLOW_TCL,eco) || exit 1; \
	    done && test -f $(ECO_FLOW)/12_eco.closed)

# Fill, write the final database, netlists, parasitics and views with the release's finish step
eco-finish: eco-close
	$(call flow_stage,eco-finish,$(ECO_FLOW)/eco-close.stamp $(FLOW_ROOT)/flow/finish.tcl $(FLOW_COMMON),$(ECO_FLOW)/6_final.gds,\
	    $(call FLOW_TCL,finish) && $(FLOW_STREAM))

eco-views: eco-finish
	$(call flow_stage,eco-views,$(ECO_FLOW)/eco-finish.stamp $(FLOW_ROOT)/flow/finish.tcl $(FLOW_ROOT)/flow/clock_gate_liberty.tcl $(FLOW_COMMON) $(FLOW_ROOT)/constraints/shift.sdc,\
	    $(ECO_FLOW)/views/soria_mdr_shift.sdc,\
	    for view in slow typical fast shift; do FLOW_VIEW=$$view $(call FLOW_TCL,finish) || exit 1; done)

# Sign-off of the ECO database
# The signoff command on the ECO's own configuration, then the project's checks on its database
# and netlist with the patched RTL, the gate witness on the patched bench, and the read-back of
# its views against that sign-off.
ECO_SIGNOFF_CONFIG := signoff/soria_mdr_clip.toml
ECO_CHECKS_BUILD   := $(ECO_ROOT)/build/eco/checks

.PHONY: eco-signoff eco-checks eco-views-check

eco-checks:
	$(MAKE) --no-print-directory checks DB=$(ECO_FLOW)/6_final.odb NETLIST=$(ECO_FLOW)/6_final.v \
	    SCAN_ENABLE_DB=$(ECO_FLOW)/6_final.odb SLICES=$(ECO_RELEASE)/slices.tsv CHECKS_BUILD=$(ECO_CHECKS_BUILD) \
	    XCHECK_WORK=$(ECO_CHECKS_BUILD)/xreset XCHECK_RTL="$(ECO_RTL)"

eco-views-check:
	$(MAKE) --no-print-directory views-check VIEWS_FLOW=$(ECO_FLOW) VIEWS_OUTPUT=$(ECO_ROOT)/build/eco/readback \
	    VIEWS_SIGNOFF=$(ECO_ROOT)/build/signoff/soria_mdr_clip/report.json

# Write the [frozen] exceptions of the ECO's configuration from its edit step, or compare them
.PHONY: eco-frozen-except eco-frozen-check
eco-frozen-except:
	$(PYTHON) $(ECO_ROOT)/eco/frozen_except.py $(ECO_SIGNOFF_CONFIG) --flow $(ECO_FLOW)

eco-frozen-check:
	$(PYTHON) $(ECO_ROOT)/eco/frozen_except.py $(ECO_SIGNOFF_CONFIG) --flow $(ECO_FLOW) --check

eco-signoff:
	@status=0; \
	$(MAKE) --no-print-directory eco-frozen-check || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j 8 || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-bench-witness || status=1; \
	$(MAKE) --no-print-directory eco-views-check || status=1; \
	if [ $$status != 0 ]; then echo "eco-signoff: a check failed"; fi; \
	exit $$status

# What continuous integration runs on the patched copy: the model's tests, the committed cases
# against the generator, the gate witness, and the sign-off groups that need only the sources
.PHONY: ci-eco
ci-eco: eco-src
	$(MAKE) --no-print-directory eco-model-test eco-cases-check eco-bench-witness
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 8 --out build/signoff/ci_clip

# Slack of the release's ten worst endpoints and of the new registers' paths, release against ECO
.PHONY: eco-paths
eco-paths:
	@mkdir -p $(ECO_ROOT)/build/eco/paths
	for corner in slow fast; do \
	    for step in release eco; do \
	        PATHS_STEP=$$step PATHS_CORNER=$$corner PATHS_RELEASE=$(ECO_RELEASE)/6_final PATHS_ECO=$(ECO_FLOW)/6_final \
	        PATHS_ADDED=$(ECO_FLOW)/eco_added.txt PATHS_OUT=$(ECO_ROOT)/build/eco/paths/$$corner.tsv \
	        $(OPENROAD) -no_init -no_splash -threads 4 -exit $(ECO_ROOT)/eco/new_paths.tcl \
	            > $(ECO_ROOT)/build/eco/paths/$$corner.$$step.log 2>&1 || { tail -5 $(ECO_ROOT)/build/eco/paths/$$corner.$$step.log; exit 1; }; \
	        grep '^paths:' $(ECO_ROOT)/build/eco/paths/$$corner.$$step.log; \
	    done; \
	done

# Stand-in for the signoff command's rtl check on the ECO database
# On the final database of the previous patch (runs r16 to r18) the command's rtl check failed on
# 138 registers that the ECO does not touch, and passed on the same ECO made on the post-CTS
# database, whose netlist the own comparison below found equal to the final one in every next
# state. On run r20's final database the check passes, so these steps are no longer part of
# eco-signoff. They stay for a database on which the check fails again: the command's rtl check
# alone on the resynthesized netlist's database (files.odb by -D final=), and the own comparison
# of the final netlist with that resynthesized netlist, register by register. eco-compare-mutant
# is the comparison's failing run: one gate of the final netlist changed must be reported.
ECO_COMPARE      := $(ECO_ROOT)/build/eco/compare
ECO_COMPARE_LIBS  = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ECO_LIBERTY)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
ECO_COMPARE_RUN   = $(PYTHON) $(ECO_ROOT)/eco/compare_netlists.py --gold $(ECO_SYNTH)/1_2_yosys.v \
    --gate $(ECO_FLOW)/6_final.v --liberty $(ECO_COMPARE_LIBS)

.PHONY: eco-rtl-standin eco-rtl-synth eco-compare eco-compare-mutant

eco-rtl-standin:
	@status=0; \
	$(MAKE) --no-print-directory eco-rtl-synth || status=1; \
	$(MAKE) --no-print-directory eco-compare || status=1; \
	$(MAKE) --no-print-directory eco-compare-mutant || status=1; \
	exit $$status

eco-rtl-synth:
	@echo "eco-rtl-synth: the rtl check alone on the resynthesized netlist; rtl_synth_result.py judges the check's own items"
	-signoff run $(ECO_SIGNOFF_CONFIG) --only rtl -j 4 -D final=$(ECO_SYNTH_DB) --out build/signoff/soria_mdr_clip_rtl_synth
	$(PYTHON) $(ECO_ROOT)/eco/rtl_synth_result.py build/signoff/soria_mdr_clip_rtl_synth/report.json

eco-compare:
	$(ECO_COMPARE_RUN) --work $(ECO_COMPARE)/final

eco-compare-mutant:
	@mkdir -p $(ECO_COMPARE); \
	if $(ECO_COMPARE_RUN) --work $(ECO_COMPARE)/mutant --mutate > $(ECO_COMPARE)/mutant.log 2>&1; then \
	    cat $(ECO_COMPARE)/mutant.log; echo "eco-compare-mutant: FAIL: the changed gate was not reported"; exit 1; \
	elif grep -q '^compare: FAIL: ABC: SATISFIABLE' $(ECO_COMPARE)/mutant.log; then \
	    grep '^compare:' $(ECO_COMPARE)/mutant.log; echo "eco-compare-mutant: PASS: the changed gate is reported"; \
	else \
	    cat $(ECO_COMPARE)/mutant.log; echo "eco-compare-mutant: FAIL: the run stopped before its proof"; exit 1; \
	fi
