# ============================================================================
# eco2_checks.mk
# Own checks and sign-off of bwc_eco2
# ============================================================================

ECO2_BUILD         ?= build/$(DESIGN)_eco2
ECO2_SCAN_REPORT   ?= $(ECO2_BUILD)/scan_chains.rpt
ECO2_TOUCHED_PCT   ?= 1.5

# The tree is frozen, so port registers stay within 5% of the ECO period
# of the mean arrival. The insertion limit is the base period's, as for bwc.
ECO2_SKEW_LIMIT_PS := 50.86

.PHONY: views-eco2 check-eco2-touched check-eco2-touched-fault check-eco2-margin check-eco2-margin-fault \
        check-eco2-scan check-eco2-scan-fault check-eco2-skew check-eco2-skew-fault check-eco2-views-fault eco2-checks signoff-eco2

# ============================================================================
# Touched instances, macros and SLVT share
# ============================================================================

# Against the timing ECO revision, whose final database is the start
ECO2_TOUCHED = TOUCHED_FROZEN_ODB=$(ECO_BUILD)/final.odb TOUCHED_LIMIT=$(ECO2_TOUCHED_PCT)

check-eco2-touched: $(ECO_BUILD)/final.odb $(ECO2_BUILD)/final.odb
	$(ECO2_TOUCHED) TOUCHED_ECO_ODB=$(ECO2_BUILD)/final.odb $(TOUCHED_RUN)

# A copy of the start with 2% of its cells moved and one macro mirrored
# must fail on both
check-eco2-touched-fault: $(ECO_BUILD)/final.odb
	mkdir -p $(ECO2_BUILD)
	FAULT_IN=$(ECO_BUILD)/final.odb FAULT_OUT=$(ECO2_BUILD)/fault_touch.odb $(ECO_CHECK_RUN) tests/cases/eco_touch_two_percent.tcl
	$(call expect_failure,$(ECO2_TOUCHED) TOUCHED_ECO_ODB=$(ECO2_BUILD)/fault_touch.odb $(TOUCHED_RUN),$(ECO2_BUILD)/fault_touch.log,^FAIL  touched instances)
	@grep -q '^FAIL  every macro keeps' $(ECO2_BUILD)/fault_touch.log

# ============================================================================
# Margin at the ECO period
# ============================================================================

ECO2_MARGIN = MARGIN_ODB=$(ECO2_BUILD)/final.odb MARGIN_DIR=$(ECO2_BUILD)/margin

check-eco2-margin:
	$(MAKE) --no-print-directory check-eco-margin $(ECO2_MARGIN)

check-eco2-margin-fault:
	$(MAKE) --no-print-directory check-eco-margin-fault $(ECO2_MARGIN)

# ============================================================================
# Scan shift
# ============================================================================

# The edit adds flip-flops to the clk chains, so the lengths come from the
# chain report of the revision's own flow
ECO2_SCAN = SCAN_ODB=$(ECO2_BUILD)/final.odb SCAN_DIR=$(ECO2_BUILD)/scan SCAN_REPORT=$(ECO2_SCAN_REPORT) \
            SCAN_FLAVORS="LVT SLVT"

check-eco2-scan:
	$(MAKE) --no-print-directory check-scan $(ECO2_SCAN)

check-eco2-scan-fault:
	$(MAKE) --no-print-directory check-scan-fault $(ECO2_SCAN)

# ============================================================================
# Port register skew
# ============================================================================

ECO2_SKEW_RUN = $(SKEW_RUN) SKEW_LIMIT_PS=$(ECO2_SKEW_LIMIT_PS) WORK_HOME=$(ROOT)/$(ECO2_BUILD) RUN_LOG_NAME_STEM=port_skew

check-eco2-skew: $(ECO2_BUILD)/final.odb $(FLOW_SDC)
	$(ECO2_SKEW_RUN) SKEW_ODB=$(abspath $(ECO2_BUILD)/final.odb)

# A copy with one port register clocked late must fail
check-eco2-skew-fault: $(ECO2_BUILD)/final.odb $(FLOW_SDC)
	FAULT_IN=$(ECO2_BUILD)/final.odb FAULT_OUT=$(ECO2_BUILD)/fault_skew.odb $(OPENROAD) tests/cases/skew_late_register.tcl
	$(call expect_failure,$(ECO2_SKEW_RUN) SKEW_ODB=$(abspath $(ECO2_BUILD)/fault_skew.odb),$(ECO2_BUILD)/fault_skew.log,port register off by [0-9.]* ps over)

# ============================================================================
# Views
# ============================================================================

# The constraints and flavors of bwc_eco2 for the rule of views.mk
$(ECO2_BUILD)/views/$(DESIGN).lef: VIEW_FUNC_SDC  = $(abspath $(addprefix flow/constraints/$(DESIGN)_,eco.sdc clocks.sdc func.sdc io.sdc))
$(ECO2_BUILD)/views/$(DESIGN).lef: VIEW_SHIFT_SDC = $(abspath $(addprefix flow/constraints/$(DESIGN)_,eco.sdc shift.sdc io.sdc))
$(ECO2_BUILD)/views/$(DESIGN).lef: VIEW_VT        = LVT SLVT

views-eco2: $(ECO2_BUILD)/views/$(DESIGN).lef
	VIEWS_DIR=$(ECO2_BUILD)/views VIEWS_CORNERS="$(VIEW_CORNERS)" $(CHECK_VIEWS_RUN)

# The same read-back of a copy whose LEF lost one output pin must fail
check-eco2-views-fault: $(ECO2_BUILD)/views/$(DESIGN).lef
	$(MAKE) --no-print-directory check-views-fault CHECK_VIEWS_BWC_DIR=$(ECO2_BUILD)/views \
	  CHECK_VIEWS_FAULT_DIR=$(ECO2_BUILD)/fault_views

# ============================================================================
# Checks of each repair round
# ============================================================================

# Margin at the ECO period, the touched and SLVT shares, and equivalence
# with the patched RTL's netlist by the sign-off command
ECO2_ROUNDS := 1 2

eco2-round-%-checks: $(ECO2_BUILD)/round_%.odb $(ECO_BUILD)/final.odb
	@failed=""; \
	$(MAKE) --no-print-directory check-eco-margin MARGIN_ODB=$(ECO2_BUILD)/round_$*.odb \
	  MARGIN_DIR=$(ECO2_BUILD)/margin_round_$* || failed="$$failed margin"; \
	$(ECO2_TOUCHED) TOUCHED_ECO_ODB=$(ECO2_BUILD)/round_$*.odb $(TOUCHED_RUN) || failed="$$failed touched"; \
	signoff run signoff/$(DESIGN)_eco2.toml -D stage=round_$* -j $(NUM_CORES) --only equiv \
	  --out build/signoff/$(DESIGN)_eco2_round_$* || failed="$$failed equiv"; \
	python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["equiv"]["status"] != "pass")' \
	  build/signoff/$(DESIGN)_eco2_round_$*/report.json || failed="$$failed equiv"; \
	if [ -n "$$failed" ]; then echo "bwc_eco2 round $* checks failed:$$failed"; exit 1; fi; \
	echo "bwc_eco2 round $* checks passed"

eco2-checks: $(addprefix eco2-round-,$(addsuffix -checks,$(ECO2_ROUNDS)))

# ============================================================================
# Sign-off of bwc_eco2
# ============================================================================

# Each round's checks, the own scripts with their fault cases on the final
# database, then the command. Unless its equiv check passed, the registers
# that it leaves undecided get the project's own proof afterwards, since
# they are known only then. Every step runs, and the target fails if any of
# them failed.
ECO2_SIGNOFF_SCRIPTS := eco2-checks check-eco2-touched-fault check-eco2-margin-fault check-eco2-scan-fault check-eco2-skew-fault \
                        check-eco2-views-fault check-eco2-touched check-eco2-margin check-eco2-scan check-eco2-skew

signoff-eco2: $(ECO2_BUILD)/final.gds views-eco2
	@failed=""; \
	for script in $(ECO2_SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$script || failed="$$failed $$script"; \
	done; \
	signoff run signoff/$(DESIGN)_eco2.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	if python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["equiv"]["status"] != "pass")' \
	  build/signoff/$(DESIGN)_eco2/report.json 2>/dev/null; then \
	  echo "equiv left no register undecided: no own proof needed"; \
	else \
	  for script in check-eco2-equiv-points check-eco2-equiv-points-fault; do \
	    $(MAKE) --no-print-directory $$script || failed="$$failed $$script"; \
	  done; \
	fi; \
	if [ -n "$$failed" ]; then echo "make signoff-eco2: failed:$$failed"; exit 1; fi; \
	echo "make signoff-eco2: every step passed"
