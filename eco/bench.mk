# soria-mdr release 1.1 bench and cases

ECO_SRC ?= build/eco/src
ECO_CASES ?= tests/cases/release_1_1
ECO_BENCH_DIR := build/eco/bench
ECO_WITNESS_DIR := $(ECO_BENCH_DIR)/witness
ECO_CASES_CHECK := build/eco/cases_check
ECO_BENCH_TESTS ?= $(BENCH_TESTS)
ECO_BENCH_RTL := $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
ECO_BENCH_FILES := $(ECO_SRC)/tb/soria_mdr_tb.sv
ECO_WITNESS_FILES := $(ECO_BENCH_FILES) $(ECO_SRC)/tb/gate_witness_tb.sv

.PHONY: eco-model-test eco-cases eco-cases-check eco-bench eco-bench-witness

# Run the patched model's tests inside the copy, so that they import its model
eco-model-test: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/

eco-cases: eco-src
	$(PYTHON) $(ECO_SRC)/tests/gen_cases.py

# Regenerate into a scratch folder and compare every case file with the committed one
eco-cases-check: eco-src
	rm -rf $(ECO_CASES_CHECK)
	$(PYTHON) $(ECO_SRC)/tests/gen_cases.py --out $(ECO_CASES_CHECK)
	@status=0; \
	for test in $(ECO_BENCH_TESTS); do \
		for file in stimulus program results; do \
			if ! cmp -s $(ECO_CASES)/$$test/$$file.hex $(ECO_CASES_CHECK)/$$test/$$file.hex; then \
				echo "eco-cases-check: $(ECO_CASES)/$$test/$$file.hex differs from the generator's"; \
				status=1; \
			fi; \
		done; \
	done; \
	if [ $$status = 0 ]; then echo "eco-cases-check: PASS, the committed cases are the generator's"; \
	else echo "eco-cases-check: FAIL, run make eco-cases and commit the cases"; fi; \
	exit $$status

# Build a top from the patched copy
#   $(1) folder, $(2) top module, $(3) bench files
define eco_bench_build
	@echo "eco: building $(2) in $(1)"
	mkdir -p $(1)
	$(VERILATOR) --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module $(2) -I$(ECO_SRC)/rtl --Mdir $(1)/obj $(BENCH_MODELS) $(ECO_BENCH_RTL) $(3) \
		> $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; false)
endef

# The copy's design.json is written last by eco-src, after every patched file
$(ECO_BENCH_DIR)/obj/Vsoria_mdr_tb: $(ECO_SRC)/design.json $(BENCH_MODELS)
	$(call eco_bench_build,$(ECO_BENCH_DIR),soria_mdr_tb,$(ECO_BENCH_FILES))

$(ECO_WITNESS_DIR)/obj/Vgate_witness_tb: $(ECO_SRC)/design.json $(BENCH_MODELS)
	$(call eco_bench_build,$(ECO_WITNESS_DIR),gate_witness_tb,$(ECO_WITNESS_FILES))

# Run from the project root, with the clk period last as sign-off gives it
eco-bench: eco-src $(ECO_BENCH_DIR)/obj/Vsoria_mdr_tb
	@status=0; \
	for test in $(ECO_BENCH_TESTS); do \
		log=$(ECO_BENCH_DIR)/$$test.log; \
		$(ECO_BENCH_DIR)/obj/Vsoria_mdr_tb +test=$$test $(BENCH_FLAGS) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		code=$$?; \
		verdict=$$(grep -v '^- ' $$log | grep -v '^FIGURE ' | tail -1); \
		seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
		simulated=$$(sed -n 's/^- Verilator: \$$finish at \([0-9.]*[a-z]*\);.*/\1/p' $$log); \
		printf '%-14s %6s s %8s  %s\n' $$test "$$seconds" "$$simulated" "$$verdict"; \
		if [ $$code != 0 ] || [ "$$verdict" != "BENCH PASS" ]; then echo "$$test: FAIL, exit status $$code, see $$log"; status=1; fi; \
	done; \
	if [ $$status = 0 ]; then echo "eco-bench: PASS"; else echo "eco-bench: FAIL"; fi; \
	exit $$status

# Every run must pass both the bench and the witness of all three gates
eco-bench-witness: eco-src $(ECO_WITNESS_DIR)/obj/Vgate_witness_tb
	@status=0; \
	for test in $(ECO_BENCH_TESTS); do \
		log=$(ECO_WITNESS_DIR)/$$test.log; \
		$(ECO_WITNESS_DIR)/obj/Vgate_witness_tb +test=$$test $(BENCH_FLAGS) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		code=$$?; \
		seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
		bench=$$(grep -m1 '^BENCH ' $$log || echo "no BENCH line"); \
		gates=$$(grep -c '^WITNESS PASS' $$log); \
		xform=$$(grep -m1 '^WITNESS [A-Z]* xform' $$log || echo "no xform WITNESS line"); \
		printf '%-14s %6s s  %s, %s\n' $$test "$$seconds" "$$bench" "$$xform"; \
		if [ $$code != 0 ] || [ "$$bench" != "BENCH PASS" ] || [ $$gates != 3 ]; then \
			echo "$$test: FAIL, exit status $$code, $$gates of 3 gates passed, see $$log"; \
			status=1; \
		fi; \
	done; \
	if [ $$status = 0 ]; then echo "eco-bench-witness: PASS"; else echo "eco-bench-witness: FAIL"; fi; \
	exit $$status
