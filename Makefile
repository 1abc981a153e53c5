# soria-mdr build
# Every result under build/ is made from the committed files. build/ may be a link to a cache folder.

# PYTHON_EXE where the machine sets it, else python3 on PATH
PYTHON ?= $(or $(PYTHON_EXE),python3)
SIGNOFF_CONFIG := signoff/soria_mdr.toml

include tb/bench.mk
include tb/witness.mk
include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk
include scripts/views.mk
include scripts/picture.mk
include scripts/analysis.mk
include eco/eco.mk

.PHONY: all model-test ci ci-signoff ci-early help signoff

all: detail

help:
	@echo "make model-test     reference model's own tests"
	@echo "make cases          regenerate tests/cases from the model"
	@echo "make bench          every testbench run on the RTL, with Verilator"
	@echo "make ci             what continuous integration runs"
	@echo "make place          synthesis and the layout stages through global placement and chains"
	@echo "make detail         repair and detailed placement"
	@echo "make views          clock tree, routing, ECO, GDS and the hand-off views"
	@echo "make signoff        every stage from the sources, signoff whole, then the own checks"
	@echo "make picture        layout picture coloured by unit (DB=...)"
	@echo "make views-check    read each hand-off view back in OpenROAD, OpenSTA and KLayout"
	@echo "make checks         own checks: latency, slices, SLVT, scan shift, four-state reset"

# reference model
model-test:
	$(PYTHON) -m pytest -q model/

# sign-off groups that need only the sources; mutants run since the bench passes, coverage
# since RTL freeze
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci

# early sign-off on the placed database
ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/6_place.odb --out build/signoff/early

ci: model-test bench-witness witness-demo ci-signoff place-check ci-early

# Whole sign-off: every stage from the sources to GDS and the views, the signoff command, then the
# project's own checks on the routed database and the final netlist, and the read-back of the
# views, which compares their timing with the signoff command's. It fails if any of them fails.
signoff: views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 || status=1; \
	$(MAKE) place-check || status=1; \
	$(MAKE) checks DB=$(FLOW_BUILD)/6_final.odb NETLIST=$(FLOW_BUILD)/6_final.v || status=1; \
	$(MAKE) views-check || status=1; \
	if [ $$status != 0 ]; then echo "signoff: a check failed"; fi; \
	exit $$status
