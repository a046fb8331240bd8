# ============================================================================
# eco2_front.mk
# Patched sources, bench and front checks of bwc_eco2
# ============================================================================

ECO2_BUILD        ?= build/$(DESIGN)_eco2
ECO2_SRC          := $(ECO2_BUILD)/src
ECO2_PATCHES      := $(sort $(wildcard eco/$(DESIGN)_eco2/*.patch))
ECO2_SOURCES      := $(sort $(shell find rtl tb model -type f))
ECO2_BENCH_PERIOD := 1.01725
ECO2_GATE_THREADS ?= 6

.PHONY: eco2-source bench-eco2 xcheck-eco2 xcheck-selftest-eco2 signoff-gate-eco2

# ============================================================================
# Patched copy
# ============================================================================

# The digest takes the file names too, so that a patch or a source that is
# added or removed also redoes the copy
$(ECO2_BUILD)/stamps/source: $(ECO2_SOURCES) $(ECO2_PATCHES) design_eco2.json FORCE
	$(call stamp_with,$(ECO2_SOURCES) $(ECO2_PATCHES))

# A hunk that does not apply exactly stops the copy, which then has no stamp.
# The bench makefile of the copy reads its own design.json, so the file list
# of design_eco2.json is written there relative to the copy, whatever folder
# the copy is in.
$(ECO2_SRC)/stamp: $(ECO2_BUILD)/stamps/source
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	sed -E 's|"[^"]*/src/|"|' design_eco2.json > $(ECO2_SRC)/design.json
	cp $< $@

eco2-source: $(ECO2_SRC)/stamp

# ============================================================================
# Bench and four-state check
# ============================================================================

# The bench makefile of the patched copy, run there at the ECO period
ECO2_BENCH = $(MAKE) --no-print-directory -C $(ECO2_SRC) -f tb/bench.mk \
             BENCH_DIR=$(abspath $(ECO2_BUILD))/bench BENCH_PERIOD=$(ECO2_BENCH_PERIOD) \
             XCHECK_DIR=$(abspath $(ECO2_BUILD))/xcheck

bench-eco2: $(ECO2_SRC)/stamp
	$(ECO2_BENCH) bench

# The simulation is built once here, so that the two checks can run side
# by side without both building it
ECO2_XCHECK_VVP := $(ECO2_BUILD)/xcheck/bwc_xcheck.vvp

$(ECO2_XCHECK_VVP): $(ECO2_SRC)/stamp
	$(ECO2_BENCH) $(abspath $@)

xcheck-eco2: $(ECO2_XCHECK_VVP)
	$(ECO2_BENCH) xcheck

xcheck-selftest-eco2: $(ECO2_XCHECK_VVP)
	$(ECO2_BENCH) xcheck-selftest

# ============================================================================
# Front sign-off checks
# ============================================================================

signoff-gate-eco2: $(ECO2_SRC)/stamp
	signoff run signoff/$(DESIGN)_eco2.toml -j $(ECO2_GATE_THREADS) --out build/signoff/gate_eco2 \
	  --only lock,design,bench,coverage,mutants
