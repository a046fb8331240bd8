# ============================================================================
# views.mk
# Hand-off views of the base and ECO revisions
# ============================================================================

# The ECO revisions' folders come from eco.mk and eco2.mk, which are read
# first
VIEW_CORNERS := slow typical fast

.PHONY: views-bwc views-eco check-views check-views-bwc check-views-eco check-views-fault

# Each revision's views are written, then read back
views: views-bwc views-eco

views-bwc: $(BUILD)/views/$(DESIGN).lef
	VIEWS_DIR=$(BUILD)/views VIEWS_CORNERS="$(VIEW_CORNERS)" $(CHECK_VIEWS_RUN)

views-eco: $(ECO_BUILD)/views/$(DESIGN).lef
	VIEWS_DIR=$(ECO_BUILD)/views VIEWS_CORNERS="$(VIEW_CORNERS)" $(CHECK_VIEWS_RUN)

# ============================================================================
# Views of one revision
# ============================================================================

# Each revision reads its own constraints, and both revisions both flavors'
# Liberty files, since the base's last step and the ECO rounds swap cells to
# SLVT
$(BUILD)/views/$(DESIGN).lef:     VIEW_FUNC_SDC  = $(abspath $(addprefix flow/constraints/$(DESIGN)_,clocks.sdc func.sdc io.sdc))
$(BUILD)/views/$(DESIGN).lef:     VIEW_SHIFT_SDC = $(abspath $(addprefix flow/constraints/$(DESIGN)_,shift.sdc io.sdc))
$(BUILD)/views/$(DESIGN).lef:     VIEW_VT        = $(FINAL_VT)
$(ECO_BUILD)/views/$(DESIGN).lef: VIEW_FUNC_SDC  = $(abspath $(addprefix flow/constraints/$(DESIGN)_,eco.sdc clocks.sdc func.sdc io.sdc))
$(ECO_BUILD)/views/$(DESIGN).lef: VIEW_SHIFT_SDC = $(abspath $(addprefix flow/constraints/$(DESIGN)_,eco.sdc shift.sdc io.sdc))
$(ECO_BUILD)/views/$(DESIGN).lef: VIEW_VT        = LVT SLVT

# The typical corner serves the views only. Its list is expanded by the flow,
# which knows the kit's file names, and stays out of config.mk, whose
# content restarts the flow at the floorplan.
VIEW_RUN = $(ORFS) WORK_HOME=$(ROOT)/$* ASAP7_USE_VT="$(VIEW_VT)" run RUN_SCRIPT=$(ROOT)/flow/lib/views.tcl \
           TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(MACRO_LIBS)' \
           VIEW_DIR=$(ROOT)/$*/views FINAL_ODB=$(ROOT)/$*/final.odb

# One session a corner and mode, so that no view mixes two of them. The
# slow session extracts, and the typical and fast ones take its SPEF.
$(BUILD)/views/$(DESIGN).lef $(ECO_BUILD)/views/$(DESIGN).lef $(ECO2_BUILD)/views/$(DESIGN).lef: \
  %/views/$(DESIGN).lef: %/final.gds flow/lib/views.tcl flow/views.mk
	mkdir -p $*/views
	cp $*/final.gds $*/views/$(DESIGN).gds
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_slow_func VIEW_CORNER=slow VIEW_MODE=func VIEW_SDC="$(VIEW_FUNC_SDC)"
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_typical_func VIEW_CORNER=typical VIEW_MODE=func VIEW_SDC="$(VIEW_FUNC_SDC)" \
	  VIEW_SPEF=$(ROOT)/$*/views/$(DESIGN)_slow.spef
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_fast_func VIEW_CORNER=fast VIEW_MODE=func VIEW_SDC="$(VIEW_FUNC_SDC)" \
	  VIEW_SPEF=$(ROOT)/$*/views/$(DESIGN)_slow.spef
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_slow_shift VIEW_CORNER=slow VIEW_MODE=shift VIEW_SDC="$(VIEW_SHIFT_SDC)"

# ============================================================================
# Read-back check
# ============================================================================

# Any folder of views, by default those of the revision. The LEF and the
# Liberty files are read in a fresh session without the routed database.
CHECK_VIEWS_RUN = VIEWS_DESIGN=$(DESIGN) VIEWS_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                  $(OPENROAD) flow/checks/views.tcl

CHECK_VIEWS_BWC_DIR ?= $(BUILD)/views
CHECK_VIEWS_ECO_DIR ?= $(ECO_BUILD)/views
CHECK_VIEWS_CORNERS ?= $(VIEW_CORNERS)

check-views: check-views-bwc check-views-eco

check-views-bwc:
	VIEWS_DIR=$(CHECK_VIEWS_BWC_DIR) VIEWS_CORNERS="$(CHECK_VIEWS_CORNERS)" $(CHECK_VIEWS_RUN)

check-views-eco:
	VIEWS_DIR=$(CHECK_VIEWS_ECO_DIR) VIEWS_CORNERS="$(CHECK_VIEWS_CORNERS)" $(CHECK_VIEWS_RUN)

# The same check on a copy of the base views whose LEF lost one output pin
# must fail
CHECK_VIEWS_FAULT_DIR ?= $(BUILD)/fault_views

check-views-fault:
	FAULT_IN=$(CHECK_VIEWS_BWC_DIR) FAULT_OUT=$(CHECK_VIEWS_FAULT_DIR) FAULT_DESIGN=$(DESIGN) $(OPENROAD) tests/cases/views_lef_pin_removed.tcl
	$(call expect_failure,VIEWS_DIR=$(CHECK_VIEWS_FAULT_DIR) VIEWS_CORNERS="$(CHECK_VIEWS_CORNERS)" $(CHECK_VIEWS_RUN),$(CHECK_VIEWS_FAULT_DIR).log,^views check: [0-9]* failed)
