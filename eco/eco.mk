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
