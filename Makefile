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
	@echo "make eco-build      release 1.0, then the release 1.1 ECO on its final database"
	@echo "make eco-bench      the patched bench of release 1.1 on the patched RTL"
	@echo "make eco-signoff    sign-off of the ECO database, its own checks and view read-back"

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

ci: model-test bench-witness witness-demo ci-signoff ci-eco place-check ci-early

# Whole sign-off: every stage from the sources to GDS and the views, the signoff command, then the
# project's own checks on the routed database and the final netlist, and the read-back of the
# views, which compares their timing with the signoff command's. Release 1.1's ECO is built from
# the release database once the release's signoff command has ended, beside the project's own
# checks, and is then signed off the same way (eco-signoff). It fails if any of them fails.
# The ECO's detailed route takes about 31 GB and the signoff command up to 15 GB: run side by side
# in run r15 they left under 1 GB of the machine's 48 GB free.
signoff: views
	@status=0; mkdir -p build/eco; \
	signoff run $(SIGNOFF_CONFIG) -j 8 || status=1; \
	echo "signoff: building the ECO beside the release's own checks, log in build/eco/make.log"; \
	$(MAKE) --no-print-directory eco-views > build/eco/make.log 2>&1 & eco=$$!; \
	$(MAKE) place-check || status=1; \
	$(MAKE) checks DB=$(FLOW_BUILD)/6_final.odb NETLIST=$(FLOW_BUILD)/6_final.v || status=1; \
	$(MAKE) views-check || status=1; \
	if wait $$eco; then \
	    $(MAKE) eco-signoff || status=1; \
	else \
	    tail -20 build/eco/make.log; echo "signoff: the ECO build failed"; status=1; \
	fi; \
	if [ $$status != 0 ]; then echo "signoff: a check failed"; fi; \
	exit $$status
