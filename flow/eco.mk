# ============================================================================
# eco.mk
# Timing ECO rounds on the routed base database
# ============================================================================

ECO_BUILD ?= build/$(DESIGN)_eco
ECO_SDC   := $(abspath $(addprefix flow/constraints/$(DESIGN)_,eco.sdc clocks.sdc io.sdc flow.sdc))
ECO_TCL   := flow/lib/eco.tcl flow/lib/eco_round.tcl flow/constraints/$(DESIGN)_eco.sdc $(FLOW_SDC_PARTS)

# The rounds swap LVT cells for SLVT ones, so both flavors are loaded
ECO_RUN    = $(ORFS) run ASAP7_USE_VT="LVT SLVT" ECO_SDC="$(ECO_SDC)"

.PHONY: eco

eco: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/round_1.odb: $(BUILD)/final.odb eco/round_1.tcl $(ECO_TCL)
	@mkdir -p $(dir $@)
	$(ECO_RUN) RUN_SCRIPT=$(ROOT)/eco/round_1.tcl RUN_LOG_NAME_STEM=eco_round_1 \
	  ECO_IN=$(abspath $(BUILD)/final.odb) ECO_OUT=$(abspath $@)

$(ECO_BUILD)/round_2.odb: $(ECO_BUILD)/round_1.odb eco/round_2.tcl $(ECO_TCL)
	$(ECO_RUN) RUN_SCRIPT=$(ROOT)/eco/round_2.tcl RUN_LOG_NAME_STEM=eco_round_2 \
	  ECO_IN=$(abspath $<) ECO_OUT=$(abspath $@) ECO_TOUCHED=$(abspath $(ECO_BUILD)/round_1_touched.txt)

# The last round goes through the flow's final report and GDS steps as a
# variant of its own. The frozen netlist is the base's final one.
ECO_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/eco

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/round_2.odb
	mkdir -p $(ECO_RESULTS)
	cp $< $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco ASAP7_USE_VT="LVT SLVT" do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_BUILD)/final.odb
	cp $(RESULTS)/6_final.v $(ECO_BUILD)/frozen.v
	cp $(ECO_RESULTS)/6_final.gds $@
