# ============================================================================
# eco.mk
# Timing ECO rounds on the routed base database
# ============================================================================

ECO_BUILD  ?= build/$(DESIGN)_eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_SDC    := $(abspath $(addprefix flow/constraints/$(DESIGN)_,eco.sdc clocks.sdc io.sdc flow.sdc))
ECO_TCL    := flow/lib/eco.tcl flow/lib/eco_round.tcl flow/constraints/$(DESIGN)_eco.sdc $(FLOW_SDC_PARTS)

# The resizer times the nets it changes on estimated wires, which read about
# 30 ps better than rerouted and extracted ones in the post-route repair
ECO_SETUP_MARGIN := 30
ECO_HOLD_MARGIN  := 0

# Swaps keep every wire, so round 1 times them on the extracted parasitics,
# which read as sign-off does (the ECO-period figures of run 15 against its
# sign-off, within 0.1 ps once the period is accounted for), and aims 10 ps
# past the period. A cell whose output has under 10 ps of hold slack keeps
# its flavor.
ECO_SWAP_MARGIN  := 10
ECO_HOLD_GUARD   := 10

# The rounds swap LVT cells for SLVT ones, so both flavors are loaded
ECO_RUN = $(ORFS) run ASAP7_USE_VT="LVT SLVT" ECO_SDC="$(ECO_SDC)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
          ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SWAP_MARGIN=$(ECO_SWAP_MARGIN) ECO_HOLD_GUARD=$(ECO_HOLD_GUARD)

.PHONY: eco eco-checks

eco: $(ECO_BUILD)/final.gds

# ============================================================================
# Frozen netlist
# ============================================================================

$(ECO_BUILD)/frozen.v: $(BUILD)/final.odb
	mkdir -p $(dir $@)
	cp $(RESULTS)/6_final.v $@

# ============================================================================
# Rounds
# ============================================================================

# A round restarts when its script's content changes, as the base's stages do
$(ECO_STAMPS)/round_%: eco/round_%.tcl $(ECO_TCL) FORCE
	$(call stamp_with,$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SWAP_MARGIN) $(ECO_HOLD_GUARD))

$(ECO_BUILD)/round_1.odb: $(BUILD)/final.odb $(ECO_STAMPS)/round_1 | $(ECO_BUILD)/frozen.v
	$(ECO_RUN) RUN_SCRIPT=$(ROOT)/eco/round_1.tcl RUN_LOG_NAME_STEM=eco_round_1 \
	  ECO_IN=$(abspath $(BUILD)/final.odb) ECO_OUT=$(abspath $@)

$(ECO_BUILD)/round_2.odb: $(ECO_BUILD)/round_1.odb $(ECO_STAMPS)/round_2
	$(ECO_RUN) RUN_SCRIPT=$(ROOT)/eco/round_2.tcl RUN_LOG_NAME_STEM=eco_round_2 \
	  ECO_IN=$(abspath $<) ECO_OUT=$(abspath $@) ECO_TOUCHED=$(abspath $(ECO_BUILD)/round_1_touched.txt)

# The last round goes through the flow's final report and GDS steps as a
# variant of its own
ECO_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/eco

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/round_2.odb $(ECO_BUILD)/frozen.v
	mkdir -p $(ECO_RESULTS)
	cp $< $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco ASAP7_USE_VT="LVT SLVT" do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_BUILD)/final.odb
	cp $(ECO_RESULTS)/6_final.gds $@

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.gds

# ============================================================================
# Checks of each round
# ============================================================================

# Timing at the ECO period in both modes and corners, the touched and SLVT
# shares, and equivalence with the frozen netlist by the sign-off command
ECO_ROUNDS := 1 2

eco-round-%-checks: $(ECO_BUILD)/round_%.odb $(ECO_BUILD)/frozen.v
	@failed=""; \
	$(MAKE) --no-print-directory check-eco-margin MARGIN_ODB=$(ECO_BUILD)/round_$*.odb \
	  MARGIN_DIR=$(ECO_BUILD)/margin_round_$* || failed="$$failed margin"; \
	$(MAKE) --no-print-directory check-eco-touched TOUCHED_ODB=$(ECO_BUILD)/round_$*.odb || failed="$$failed touched"; \
	signoff run signoff/$(DESIGN)_eco.toml -D stage=round_$* -j $(NUM_CORES) --only equiv \
	  --out build/signoff/$(DESIGN)_eco_round_$* || failed="$$failed equiv"; \
	python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["equiv"]["status"] != "pass")' \
	  build/signoff/$(DESIGN)_eco_round_$*/report.json || failed="$$failed equiv"; \
	if [ -n "$$failed" ]; then echo "round $* checks failed:$$failed"; exit 1; fi; \
	echo "round $* checks passed"

eco-checks: $(addprefix eco-round-,$(addsuffix -checks,$(ECO_ROUNDS)))

# ============================================================================
# Sign-off of the ECO revision
# ============================================================================

# Each round's checks, the own scripts on the last round with their fault
# cases, the scan shift of the ECO netlist and the command
ECO_FINAL_CHECKS := TOUCHED_ODB=$(ECO_BUILD)/final.odb MARGIN_ODB=$(ECO_BUILD)/final.odb MARGIN_DIR=$(ECO_BUILD)/margin
ECO_SCAN         := SCAN_ODB=$(ECO_BUILD)/final.odb SCAN_DIR=$(ECO_BUILD)/scan SCAN_FLAVORS="LVT SLVT"

.PHONY: signoff-eco

signoff-eco: eco views-eco
	@failed=""; \
	for script in eco-checks check-eco-touched-fault check-eco-margin-fault; do \
	  $(MAKE) --no-print-directory $$script || failed="$$failed $$script"; \
	done; \
	$(MAKE) --no-print-directory check-eco-touched $(ECO_FINAL_CHECKS) || failed="$$failed check-eco-touched"; \
	$(MAKE) --no-print-directory check-eco-margin $(ECO_FINAL_CHECKS) || failed="$$failed check-eco-margin"; \
	$(MAKE) --no-print-directory check-scan $(ECO_SCAN) || failed="$$failed check-scan"; \
	signoff run signoff/$(DESIGN)_eco.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff-eco: failed:$$failed"; exit 1; fi; \
	echo "make signoff-eco: every step passed"
