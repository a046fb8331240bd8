# ============================================================================
# eco2.mk
# Counter snapshot revision by gate edit of the bwc_eco database
# ============================================================================

ECO2_BUILD   ?= build/$(DESIGN)_eco2
ECO2_IN      ?= $(ECO_BUILD)/final.odb
ECO2_STAMPS  := $(ECO2_BUILD)/stamps
ECO2_RESULTS := $(ECO2_BUILD)/results/asap7/$(DESIGN)/eco2
ECO2_SDC     := $(ECO2_BUILD)/$(DESIGN)_flow.sdc
ECO2_TCL     := flow/lib/eco.tcl flow/lib/eco_round.tcl flow/lib/eco_edit.tcl flow/lib/scan.tcl \
                eco/bwc_eco2/rounds.tcl flow/lib/held_route.tcl \
                flow/constraints/$(DESIGN)_eco.sdc $(FLOW_SDC_PARTS)

# The specification's share of instances touched against bwc_eco
ECO2_TOUCHED_PCT := 1.5

# Synthesis, the edit and the rounds run in a flow variant of their own
ECO2_ORFS = $(ORFS) WORK_HOME=$(abspath $(ECO2_BUILD)) FLOW_VARIANT=eco2 FLOW_SDC=$(abspath $(ECO2_SDC))
ECO2_RUN  = $(ECO2_ORFS) ASAP7_USE_VT="LVT SLVT" run ECO_SDC="$(ECO_SDC)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
            ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO2_TOUCHED_PCT=$(ECO2_TOUCHED_PCT)

.PHONY: eco2 eco2-synth

eco2: $(ECO2_BUILD)/final.gds

eco2-synth: $(ECO2_BUILD)/synth.v

# ============================================================================
# Patched netlist
# ============================================================================

$(ECO2_SDC): $(FLOW_SDC_PARTS) FORCE
	@mkdir -p $(dir $@)
	@cat $(FLOW_SDC_PARTS) | cmp -s - $@ 2>/dev/null || cat $(FLOW_SDC_PARTS) > $@

# The patched copy of rtl/ is synthesized with the base's settings, and its
# netlist is the reference for equivalence and for the names of the new
# registers. The file list is left for the flow's make to expand, since the
# copy is written by the stamp's rule. A change to the settings in config.mk
# needs the variant's results removed first, as for the base.
ECO2_RTL_FILES = '$$(sort $$(wildcard $(abspath $(ECO2_BUILD))/src/rtl/*.sv))'

$(ECO2_RESULTS)/1_synth.odb: $(ECO2_BUILD)/src/stamp | $(ECO2_SDC)
	$(ECO2_ORFS) RTL_FILES=$(ECO2_RTL_FILES) clean_synth
	$(ECO2_ORFS) RTL_FILES=$(ECO2_RTL_FILES) synth

$(ECO2_BUILD)/synth.v: $(ECO2_RESULTS)/1_synth.odb
	cp $(ECO2_RESULTS)/1_2_yosys.v $@

# ============================================================================
# Edit, route and repair rounds
# ============================================================================

# Each session restarts when its scripts' content changes, as the base's
# stages do
$(ECO2_STAMPS)/edit: eco/bwc_eco2/edit.tcl $(ECO2_TCL) FORCE
	$(call stamp_with,$(ECO2_TOUCHED_PCT))

$(ECO2_STAMPS)/route: eco/bwc_eco2/connect.tcl $(ECO2_TCL) FORCE
	$(stamp)

$(ECO2_STAMPS)/repair: eco/bwc_eco2/repair.tcl $(ECO2_TCL) FORCE
	$(call stamp_with,$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO2_TOUCHED_PCT))

# The edit writes the chain table of the new database, the changed nets for
# the route and the touched instances beside its database
$(ECO2_BUILD)/edit.odb: $(ECO2_IN) $(ECO2_BUILD)/synth.v $(ECO2_STAMPS)/edit
	$(ECO2_RUN) RUN_SCRIPT=$(ROOT)/eco/bwc_eco2/edit.tcl RUN_LOG_NAME_STEM=eco2_edit \
	  ECO_IN=$(abspath $(ECO2_IN)) ECO_OUT=$(abspath $@) ECO2_SYNTH=$(abspath $(ECO2_BUILD)/synth.v) \
	  ECO2_SCAN_BASE=$(abspath $(REPORTS)/scan_chains.rpt) ECO2_SCAN_REPORT=$(abspath $(ECO2_BUILD)/scan_chains.rpt) \
	  ECO2_NETS=$(abspath $(ECO2_BUILD)/edit_nets.txt)

$(ECO2_BUILD)/scan_chains.rpt $(ECO2_BUILD)/edit_nets.txt: $(ECO2_BUILD)/edit.odb

# The route runs alone on the machine, as every detailed route does
$(ECO2_BUILD)/routed.odb: $(ECO2_BUILD)/edit.odb $(ECO2_STAMPS)/route
	$(ECO2_RUN) RUN_SCRIPT=$(ROOT)/eco/bwc_eco2/connect.tcl RUN_LOG_NAME_STEM=eco2_route \
	  ECO_IN=$(abspath $<) ECO_OUT=$(abspath $@) ECO2_NETS=$(abspath $(ECO2_BUILD)/edit_nets.txt)

# Two repair rounds, each in a session of its own. A round whose input
# meets timing in every corner writes its input unchanged.
$(ECO2_BUILD)/round_1.odb: $(ECO2_BUILD)/routed.odb $(ECO2_STAMPS)/repair
	$(ECO2_RUN) RUN_SCRIPT=$(ROOT)/eco/bwc_eco2/repair.tcl RUN_LOG_NAME_STEM=eco2_round_1 ECO2_ROUND=1 \
	  ECO_IN=$(abspath $<) ECO_OUT=$(abspath $@) ECO_TOUCHED=$(abspath $(ECO2_BUILD)/edit_touched.txt)

$(ECO2_BUILD)/round_2.odb: $(ECO2_BUILD)/round_1.odb $(ECO2_STAMPS)/repair
	$(ECO2_RUN) RUN_SCRIPT=$(ROOT)/eco/bwc_eco2/repair.tcl RUN_LOG_NAME_STEM=eco2_round_2 ECO2_ROUND=2 \
	  ECO_IN=$(abspath $<) ECO_OUT=$(abspath $@) ECO_TOUCHED=$(abspath $(ECO2_BUILD)/round_1_touched.txt)

# ============================================================================
# Final report and GDS
# ============================================================================

$(ECO2_BUILD)/final.gds: $(ECO2_BUILD)/round_2.odb $(ECO2_BUILD)/synth.v
	mkdir -p $(ECO2_RESULTS)
	cp $< $(ECO2_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	$(ECO2_ORFS) ASAP7_USE_VT="LVT SLVT" do-6_report do-gds
	cp $(ECO2_RESULTS)/6_final.odb $(ECO2_BUILD)/final.odb
	cp $(ECO2_RESULTS)/6_final.gds $@

$(ECO2_BUILD)/final.odb: $(ECO2_BUILD)/final.gds
