# soria-mdr clock gate witness

WITNESS_DIR := build/witness
WITNESS_TESTS ?= $(BENCH_TESTS)
WITNESS_DEMO_TEST ?= transform
WITNESS_MUTANTS := mutant_a mutant_b
WITNESS_SOURCES := $(BENCH_MODELS) tb/soria_mdr_tb.sv tb/gate_witness_tb.sv

# Mutants of the transform's gate enable
WITNESS_EDIT_mutant_a := s/\(\.enable *\)(xform_enable | rst)/\1(1'b1)/
WITNESS_EDIT_mutant_b := s/(xform_enable | rst)/(xform_enable | 1'b1)/

.PHONY: bench-witness witness-demo

# Build the wrapper in a folder
#   $(1) folder, $(2) design files
define witness_build
	@echo "witness: building $(1)"
	mkdir -p $(1)
	$(VERILATOR) --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module gate_witness_tb -Irtl --Mdir $(1)/obj $(BENCH_MODELS) $(2) tb/soria_mdr_tb.sv tb/gate_witness_tb.sv \
		> $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; false)
endef

$(WITNESS_DIR)/obj/Vgate_witness_tb: $(WITNESS_SOURCES) $(BENCH_RTL)
	$(call witness_build,$(WITNESS_DIR),$(BENCH_RTL))

# Write a mutant and check that the edit changed exactly one line
.PRECIOUS: $(WITNESS_DIR)/%/soria_mdr.sv
$(WITNESS_DIR)/%/soria_mdr.sv: rtl/soria_mdr.sv
	mkdir -p $(@D)
	sed -e "$(WITNESS_EDIT_$*)" $< > $@
	@changed=$$(diff $< $@ | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then echo "$*: the edit changed $$changed lines, expected 1"; rm -f $@; exit 1; fi
	@diff $< $@ | sed -n 's/^> */$*: /p'

$(WITNESS_DIR)/%/obj/Vgate_witness_tb: $(WITNESS_DIR)/%/soria_mdr.sv $(WITNESS_SOURCES) $(BENCH_RTL)
	$(call witness_build,$(WITNESS_DIR)/$*,$(filter-out rtl/soria_mdr.sv,$(BENCH_RTL)) $<)

# Every run must pass both the bench and the witness of all three gates
bench-witness: $(WITNESS_DIR)/obj/Vgate_witness_tb
	@status=0; \
	for test in $(WITNESS_TESTS); do \
		log=$(WITNESS_DIR)/$$test.log; \
		$(WITNESS_DIR)/obj/Vgate_witness_tb +test=$$test $(BENCH_FLAGS) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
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
	if [ $$status = 0 ]; then echo "bench-witness: PASS"; else echo "bench-witness: FAIL"; fi; \
	exit $$status

# Each mutant must end its run with a nonzero exit and the witness failure of the xform gate
witness-demo: $(WITNESS_MUTANTS:%=$(WITNESS_DIR)/%/obj/Vgate_witness_tb)
	@status=0; \
	for mutant in $(WITNESS_MUTANTS); do \
		log=$(WITNESS_DIR)/$$mutant/$(WITNESS_DEMO_TEST).log; \
		echo "$$mutant: running $(WITNESS_DEMO_TEST)"; \
		$(WITNESS_DIR)/$$mutant/obj/Vgate_witness_tb +test=$(WITNESS_DEMO_TEST) $(BENCH_FLAGS) \
			+period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		code=$$?; \
		verdict=$$(grep -m1 '^WITNESS FAIL xform' $$log); \
		error=$$(grep -m1 'xform_clk rose' $$log | sed 's/.*judge: *//'); \
		if [ $$code != 0 ] && [ -n "$$verdict" ] && [ -n "$$error" ]; then \
			echo "$$mutant: caught, exit status $$code, $$error"; \
			echo "$$mutant: $$verdict"; \
		else \
			echo "$$mutant: NOT caught, exit status $$code, see $$log"; \
			status=1; \
		fi; \
	done; \
	if [ $$status = 0 ]; then echo "witness-demo: PASS, both mutants caught"; else echo "witness-demo: FAIL"; fi; \
	exit $$status
