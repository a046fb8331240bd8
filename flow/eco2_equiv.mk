# ============================================================================
# eco2_equiv.mk
# Own proof of registers that equiv leaves undecided
# ============================================================================

ECO2_BUILD          ?= build/$(DESIGN)_eco2
ECO2_EQUIV_ODB      ?= $(ECO2_BUILD)/final.odb
ECO2_EQUIV_POINTS   ?= build/signoff/$(DESIGN)_eco2/equiv/points.txt
ECO2_EQUIV_DIR      ?= $(ECO2_BUILD)/equiv_points
ECO2_EQUIV_SECONDS  ?= 1800
ECO2_EQUIV_OPENROAD  = openroad -no_init -no_splash -exit -threads 1

ECO2_EQUIV_RUN = python3 flow/checks/equiv_points.py --points $(ECO2_EQUIV_POINTS) \
                 --reference $(ECO2_BUILD)/synth.v --flow-home $(FLOW_HOME) --seconds $(ECO2_EQUIV_SECONDS)

.PHONY: check-eco2-equiv-points check-eco2-equiv-points-fault

# The database and the netlist are not prerequisites, so that the check
# never starts the flow that builds them. A missing file fails the check.
check-eco2-equiv-points:
	$(ECO2_EQUIV_RUN) --odb $(ECO2_EQUIV_ODB) --work $(ECO2_EQUIV_DIR)

# A copy with one gate swapped in the first register's cone must give a
# counterexample
check-eco2-equiv-points-fault:
	mkdir -p $(ECO2_EQUIV_DIR)/fault
	FAULT_IN=$(ECO2_EQUIV_ODB) FAULT_POINTS=$(ECO2_EQUIV_POINTS) FAULT_OUT=$(ECO2_EQUIV_DIR)/fault/swapped.v \
	  $(ECO2_EQUIV_OPENROAD) tests/cases/equiv_points_gate_swap.tcl
	$(call expect_failure,$(ECO2_EQUIV_RUN) --netlist $(ECO2_EQUIV_DIR)/fault/swapped.v --work $(ECO2_EQUIV_DIR)/fault,$(ECO2_EQUIV_DIR)/fault.log,^FAIL [^ ]* counterexample: )
