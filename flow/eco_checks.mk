# ============================================================================
# eco_checks.mk
# Margin and touched-instance checks of the timing ECO
# ============================================================================

ECO_CHECK_DIR     ?= build/$(DESIGN)_eco
ECO_CHECK_THREADS ?= 4
ECO_CHECK_RUN      = openroad -no_init -no_splash -exit -threads $(ECO_CHECK_THREADS)
FROZEN_ODB        ?= $(BUILD)/final.odb

.PHONY: check-eco-margin check-eco-margin-fault check-eco-touched check-eco-touched-fault

# ============================================================================
# Margin at the ECO period
# ============================================================================

# Any routed database of the block, the frozen base by default. Each mode
# gets a session of its own, and shift reads the SPEF that func extracted.
# The ECO swaps cells to SLVT, so both flavours' Liberty files are read.
MARGIN_ODB       ?= $(FROZEN_ODB)
MARGIN_DIR       ?= $(ECO_CHECK_DIR)/margin
MARGIN_FUNC_SDC  := $(abspath $(addprefix flow/constraints/$(DESIGN)_,eco.sdc clocks.sdc func.sdc io.sdc))
MARGIN_SHIFT_SDC := $(abspath $(addprefix flow/constraints/$(DESIGN)_,eco.sdc shift.sdc io.sdc))
MARGIN_RUN        = $(ORFS) WORK_HOME=$(abspath $(MARGIN_DIR)) NUM_CORES=$(ECO_CHECK_THREADS) \
                    ASAP7_USE_VT="LVT SLVT" run RUN_SCRIPT=$(ROOT)/flow/checks/eco_margin.tcl \
                    MARGIN_ODB=$(abspath $(MARGIN_ODB)) MARGIN_SPEF=$(abspath $(MARGIN_DIR))/$(DESIGN).spef

check-eco-margin: $(MARGIN_ODB)
	$(MARGIN_RUN) RUN_LOG_NAME_STEM=eco_margin_func MARGIN_MODE=func MARGIN_SDC="$(MARGIN_FUNC_SDC)"
	$(MARGIN_RUN) RUN_LOG_NAME_STEM=eco_margin_shift MARGIN_MODE=shift MARGIN_SDC="$(MARGIN_SHIFT_SDC)" \
	  MARGIN_REUSE_SPEF=1

# The same report on a copy with ten nets unrouted must stop, since those
# nets cannot be extracted
check-eco-margin-fault: $(MARGIN_ODB)
	mkdir -p $(MARGIN_DIR)
	FAULT_IN=$(MARGIN_ODB) FAULT_OUT=$(MARGIN_DIR)/fault_unrouted.odb $(ECO_CHECK_RUN) tests/cases/eco_margin_unrouted.tcl
	$(call expect_failure,$(MARGIN_RUN) RUN_LOG_NAME_STEM=eco_margin_fault MARGIN_ODB=$(abspath $(MARGIN_DIR))/fault_unrouted.odb \
	  MARGIN_MODE=func MARGIN_SDC="$(MARGIN_FUNC_SDC)",$(MARGIN_DIR)/fault_unrouted.log,^eco margin: [0-9]* loaded nets without wires)

# ============================================================================
# Touched instances and SLVT share
# ============================================================================

TOUCHED_ODB ?= $(ECO_CHECK_DIR)/final.odb
TOUCHED_RUN  = $(ECO_CHECK_RUN) flow/checks/eco_touched.tcl

check-eco-touched: $(TOUCHED_ODB)
	TOUCHED_FROZEN_ODB=$(FROZEN_ODB) TOUCHED_ECO_ODB=$(TOUCHED_ODB) $(TOUCHED_RUN)

# The same check on a copy of the frozen base with a tenth of its cells
# resized or moved must fail
check-eco-touched-fault:
	mkdir -p $(ECO_CHECK_DIR)
	FAULT_IN=$(FROZEN_ODB) FAULT_OUT=$(ECO_CHECK_DIR)/fault_touch_many.odb $(ECO_CHECK_RUN) tests/cases/eco_touch_many.tcl
	$(call expect_failure,TOUCHED_FROZEN_ODB=$(FROZEN_ODB) TOUCHED_ECO_ODB=$(ECO_CHECK_DIR)/fault_touch_many.odb $(TOUCHED_RUN),$(ECO_CHECK_DIR)/fault_touch_many.log,^eco touched: [0-9]* failed)
