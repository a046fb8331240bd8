# ============================================================================
# tb/bench.mk
# Testbench runs and the four-state reset check
# ============================================================================

BENCH_DIR      ?= build/bench
BENCH_PERIOD   ?= 1.05
BENCH_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MODELS   := model/macros/fakeram_256x128.sv model/macros/fakeregfile_32x46.sv \
                  model/macros/fakeregfile_64x64.sv tb/cells/ICGx1_ASAP7_75t_L.v
BENCH_SOURCES  := model/bwc_ref_pkg.sv tb/bwc_tb_memory.sv tb/bwc_tb_lite.sv tb/bwc_tb.sv
BENCH_RUNS     := workload fill_rate core_reset lite_reset errors protocol pinned_set bypass \
                  fill_queue sections collisions handles

.PHONY: bench bench-build xcheck xcheck-selftest

# ============================================================================
# Verilator bench
# ============================================================================

bench-build: $(BENCH_DIR)/obj/bwc_tb

$(BENCH_DIR)/obj/bwc_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 8 \
		--top-module bwc_tb -Mdir $(BENCH_DIR)/obj -o bwc_tb \
		model/bwc_ref_pkg.sv $(BENCH_MODELS) $(BENCH_RTL) $(filter-out model/bwc_ref_pkg.sv,$(BENCH_SOURCES)) \
		> $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# Each run passes when its last line, Verilator's own lines aside, is BENCH PASS
bench: $(BENCH_DIR)/obj/bwc_tb
	@failed=""; \
	for run in $(BENCH_RUNS); do \
		start=$$(date +%s.%N); \
		$(BENCH_DIR)/obj/bwc_tb +test=$$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then \
			printf '%-12s pass  %6.2f s\n' $$run $$seconds; \
		else \
			printf '%-12s FAIL  %6.2f s  %s\n' $$run $$seconds "$$(grep -m 1 '^ERROR' $(BENCH_DIR)/$$run.log)"; \
			failed="$$failed $$run"; \
		fi; \
		grep '^FIGURE' $(BENCH_DIR)/$$run.log | sed 's/^/             /'; \
	done; \
	if [ -n "$$failed" ]; then echo "bench failed:$$failed"; exit 1; fi

# ============================================================================
# Four-state check
# ============================================================================

# Icarus 13 does not elaborate every construct of the RTL (a variable index
# into an array in some expressions), so the check simulates the RTL as
# Yosys elaborates it with proc alone. That keeps every register and mux of
# the RTL, and a mux with an unknown select gives X where the RTL's if takes
# its else branch, so the check is no weaker than one on the RTL itself.
XCHECK_DIR     ?= build/xcheck

$(XCHECK_DIR)/bwc_elaborated.v: $(BENCH_RTL) $(BENCH_MODELS)
	mkdir -p $(XCHECK_DIR)
	yosys -q -l $(XCHECK_DIR)/yosys.log -p "read_verilog -sv -lib $(BENCH_MODELS); \
		read_slang $(BENCH_RTL) --top bwc; hierarchy -top bwc; proc; bwmuxmap; opt_clean; \
		write_verilog -noattr $@"

$(XCHECK_DIR)/bwc_xcheck.vvp: $(XCHECK_DIR)/bwc_elaborated.v $(BENCH_MODELS) tb/bwc_xcheck_tb.sv
	iverilog -g2012 -o $@ -s bwc_xcheck_tb $(BENCH_MODELS) $(XCHECK_DIR)/bwc_elaborated.v tb/bwc_xcheck_tb.sv

xcheck: $(XCHECK_DIR)/bwc_xcheck.vvp
	vvp -n $< > $(XCHECK_DIR)/xcheck.log
	@grep -v '\$$finish' $(XCHECK_DIR)/xcheck.log
	@grep -qx 'XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# The check must fail when reset never acts
xcheck-selftest: $(XCHECK_DIR)/bwc_xcheck.vvp
	vvp -n $< +skip_reset > $(XCHECK_DIR)/selftest.log 2>&1
	@grep -qx 'XCHECK FAIL' $(XCHECK_DIR)/selftest.log && echo "xcheck fails without reset, as it must"
