# ============================================================================
# scan.mk
# Scan shift simulation of the placed netlist
# ============================================================================

SCAN_DIR      ?= $(BUILD)/scan
SCAN_ODB      ?= $(RESULTS)/3_place.odb
SCAN_REPORT   ?= $(REPORTS)/scan_chains.rpt
SCAN_THREADS  ?= 4
SCAN_FLAVORS  ?= LVT
SCAN_OPENROAD  = openroad -no_init -no_splash -exit -threads $(SCAN_THREADS)
SCAN_MODELS   := tb/cells/ICGx1_ASAP7_75t_L.v model/macros/fakeram_256x128.sv \
                 model/macros/fakeregfile_32x46.sv model/macros/fakeregfile_64x64.sv

.PHONY: check-scan check-scan-fault

# ============================================================================
# Bench build
# ============================================================================

# Netlist, chain table, cell models and bench of one database ($1) in one
# folder ($2). The chain table takes its lengths from the flow's report, so a
# netlist that differs from it fails the shift.
define scan_build
	mkdir -p $(2)
	SCAN_ODB=$(1) SCAN_REPORT=$(SCAN_REPORT) SCAN_CHAINS=$(2)/chains.txt SCAN_NETLIST=$(2)/bwc.v \
	  $(SCAN_OPENROAD) flow/checks/scan_chains.tcl
	SCAN_CELLS=$(2)/cells.v SCAN_FLAVORS="$(SCAN_FLAVORS)" FLOW_HOME=$(FLOW_HOME) yosys -q -c flow/checks/scan_cells.tcl
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(SCAN_THREADS) \
	  --top-module scan_shift_tb -Mdir $(2)/obj -o scan_shift_tb \
	  $(2)/cells.v $(SCAN_MODELS) $(2)/bwc.v flow/checks/scan_shift_tb.sv \
	  > $(2)/build.log 2>&1 || (tail -n 40 $(2)/build.log; exit 1)
endef

# ============================================================================
# Checks
# ============================================================================

# Verilator's own lines are left out of the listing
check-scan: $(SCAN_ODB)
	$(call scan_build,$(SCAN_ODB),$(SCAN_DIR))
	@$(SCAN_DIR)/obj/scan_shift_tb +chains=$(SCAN_DIR)/chains.txt > $(SCAN_DIR)/shift.log 2>&1; \
	status=$$?; \
	grep -v '^- ' $(SCAN_DIR)/shift.log; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log && ! grep -q '^SCAN FAIL' $(SCAN_DIR)/shift.log

# The same shift on a copy with one flip-flop cut out of chain 3 must fail
check-scan-fault: $(SCAN_ODB)
	mkdir -p $(SCAN_DIR)/fault
	FAULT_IN=$(SCAN_ODB) FAULT_OUT=$(SCAN_DIR)/fault/placed.odb $(SCAN_OPENROAD) tests/cases/scan_skip_flop.tcl
	$(call scan_build,$(SCAN_DIR)/fault/placed.odb,$(SCAN_DIR)/fault)
	@$(SCAN_DIR)/fault/obj/scan_shift_tb +chains=$(SCAN_DIR)/fault/chains.txt > $(SCAN_DIR)/fault/shift.log 2>&1; \
	status=$$?; \
	grep -v '^- ' $(SCAN_DIR)/fault/shift.log; \
	test $$status -ne 0 && grep -q '^SCAN FAIL' $(SCAN_DIR)/fault/shift.log
