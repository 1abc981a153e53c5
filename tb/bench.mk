# soria-mdr testbench runs

BENCH_DIR := build/bench
BENCH_TESTS := aligner gaps correlator transform backpressure resets ahb_errors tables settings overrun workload interrupts
BENCH_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_MODELS ?= $(wildcard sim/models/*.v)
BENCH_PERIOD_NS ?= 1.0
BENCH_FLAGS ?= +verilator+error+limit+20
VERILATOR ?= verilator

.PHONY: cases bench

cases:
	python3 tests/gen_cases.py

$(BENCH_DIR)/obj/Vsoria_mdr_tb: tb/soria_mdr_tb.sv $(BENCH_RTL) $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module soria_mdr_tb -Irtl --Mdir $(BENCH_DIR)/obj $(BENCH_MODELS) $(BENCH_RTL) tb/soria_mdr_tb.sv \
		> $(BENCH_DIR)/build.log 2>&1 || (tail -20 $(BENCH_DIR)/build.log; false)

# Run from the project root, with the clk period last as sign-off gives it
bench: $(BENCH_DIR)/obj/Vsoria_mdr_tb
	@for test in $(BENCH_TESTS); do \
		$(BENCH_DIR)/obj/Vsoria_mdr_tb +test=$$test $(BENCH_FLAGS) +period_ns=$(BENCH_PERIOD_NS) \
			> $(BENCH_DIR)/$$test.log 2>&1; \
		verdict=$$(grep -v '^- ' $(BENCH_DIR)/$$test.log | grep -v '^FIGURE ' | tail -1); \
		seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(BENCH_DIR)/$$test.log); \
		printf '%-14s %6s s  %s\n' $$test "$$seconds" "$$verdict"; \
	done
