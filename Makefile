# ============================================================================
# Makefile
# Bled-BWC build from RTL to GDS and views
# ============================================================================

DESIGN      ?= bwc
FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   ?= 8

ROOT        := $(CURDIR)
BUILD       ?= build/$(DESIGN)
RESULTS     := $(BUILD)/results/asap7/$(DESIGN)/base
REPORTS     := $(BUILD)/reports/asap7/$(DESIGN)/base
LOGS        := $(BUILD)/logs/asap7/$(DESIGN)/base
FLOW_SDC    ?= $(ROOT)/$(BUILD)/$(DESIGN)_flow.sdc
FLOW_SDC_PARTS := $(addprefix flow/constraints/$(DESIGN)_,clocks.sdc io.sdc flow.sdc)

# The platform overwrites DONT_USE_CELLS, so the full list goes on the command
# line. DFFHQx4 has no scan twin.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/$(DESIGN)/config.mk \
	PROJECT_ROOT=$(ROOT) \
	WORK_HOME=$(ROOT)/$(BUILD) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

OPENROAD    = openroad -no_init -no_splash -exit -threads $(NUM_CORES)

RTL           := $(sort $(wildcard rtl/*.sv))
SHARED_TCL    := flow/$(DESIGN)/setup.tcl flow/lib/ports.tcl flow/lib/scan.tcl
FLOORPLAN_TCL := $(addprefix flow/$(DESIGN)/,size.tcl pins.tcl scan_swap.tcl floorplan.tcl tapcell.tcl pdn.tcl)
PLACE_TCL     := flow/$(DESIGN)/global_place.tcl flow/$(DESIGN)/detail_place.tcl
CTS_TCL       := flow/$(DESIGN)/clock.tcl flow/$(DESIGN)/clock_repair.tcl flow/lib/clock.tcl flow/lib/scan_ports.tcl

STAMPS        := $(BUILD)/stamps

# A stage restarts when the content of its inputs changes, not their dates,
# because a checkout laid anew gives every file a new date. Each stamp holds
# a digest of its inputs and is rewritten only when the digest changes.
define stamp
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) | sha1sum | cmp -s - $@ 2>/dev/null || (cat $(filter-out FORCE,$^) | sha1sum > $@)
endef

# The same with settings of make's own, such as repair margins, in the digest
define stamp_with
	@mkdir -p $(dir $@)
	@(cat $(filter-out FORCE,$^); echo $(1)) | sha1sum | cmp -s - $@ 2>/dev/null || \
	  ((cat $(filter-out FORCE,$^); echo $(1)) | sha1sum > $@)
endef

$(STAMPS)/rtl: $(RTL) FORCE
	$(stamp)

$(STAMPS)/floorplan: $(FLOORPLAN_TCL) $(SHARED_TCL) flow/$(DESIGN)/config.mk FORCE
	$(stamp)

$(STAMPS)/place: $(PLACE_TCL) $(SHARED_TCL) FORCE
	$(stamp)

$(STAMPS)/cts: $(CTS_TCL) $(SHARED_TCL) FORCE
	$(stamp)

# Extraction after detailed routing read long nets 13 to 41% above the
# global route's estimate (run 12), so setup is repaired with a margin there
GRT_SETUP_MARGIN := 40

$(STAMPS)/grt: flow/$(DESIGN)/connect.tcl FORCE
	$(call stamp_with,$(GRT_SETUP_MARGIN))

# The repair after routing times its changed nets on estimated wires, which
# read 37 ps short of the rerouted, extracted result in run 13
POST_ROUTE_SETUP_MARGIN := 30
POST_ROUTE_HOLD_MARGIN  := 5

$(STAMPS)/post_route: flow/$(DESIGN)/post_route.tcl flow/lib/eco.tcl FORCE
	$(call stamp_with,$(POST_ROUTE_SETUP_MARGIN) $(POST_ROUTE_HOLD_MARGIN) $(POST_ROUTE_ROUNDS))

# Threshold voltage swaps on extracted wires after the repair: cells on
# paths with less than this many ps of setup slack at SS go to SLVT, unless
# their output has less than the guard of hold slack, up to the base's share
SWAP_SETUP_MARGIN := 20
SWAP_HOLD_GUARD   := 10
SWAP_SLVT_PCT     := 15

# Clock leaf buffers further than this many um from the centre of their
# registers move there, and port registers, those at the scan data ports
# included, clocked more than this many ps before the mean arrival at SS get
# delay buffers (flow/bwc/clock_eco.tcl)
CLOCK_ECO_DISTANCE := 20
CLOCK_ECO_EARLY    := 45
# Leaf nets with a register clock pin over this many ps of slew at SS get
# their far registers and their buffer moved (sign-off: 60 ps at TT)
CLOCK_ECO_SLEW     := 55

$(STAMPS)/clock_eco: flow/$(DESIGN)/clock_eco.tcl flow/lib/eco.tcl flow/lib/clock.tcl flow/lib/ports.tcl \
                     flow/lib/scan_ports.tcl flow/lib/held_route.tcl FORCE
	$(call stamp_with,$(CLOCK_ECO_DISTANCE) $(CLOCK_ECO_EARLY) $(CLOCK_ECO_SLEW))

$(STAMPS)/swap: flow/$(DESIGN)/swap.tcl flow/lib/eco.tcl FORCE
	$(call stamp_with,$(SWAP_SETUP_MARGIN) $(SWAP_HOLD_GUARD) $(SWAP_SLVT_PCT))

$(STAMPS)/final: flow/$(DESIGN)/final.tcl FORCE
	$(stamp)

.PHONY: FORCE all synth floorplan place cts grt route final gds views picture count \
        check-floorplan check-floorplan-fault check-floorplan-gap-fault check-placed check-placed-fault check-targets check-targets-fault check-skew check-skew-fault check-skew-routed-fault check-scan-enable check-scan-enable-fault rc-correlation signoff signoff-early \
        signoff-gate ci-front ci-flow ci clean

all: final

# ============================================================================
# Flow stages
# ============================================================================

synth: $(BUILD)/synth.v

# A change to the synthesis settings in config.mk needs 'make clean' first
$(RESULTS)/1_synth.odb: $(STAMPS)/rtl | $(FLOW_SDC)
	$(ORFS) clean_synth
	$(ORFS) synth

# The flow reads one SDC: the functional clocks, the port budgets and the
# flow's own exception, in that order
$(FLOW_SDC): $(FLOW_SDC_PARTS) FORCE
	@mkdir -p $(dir $@)
	@cat $(FLOW_SDC_PARTS) | cmp -s - $@ 2>/dev/null || cat $(FLOW_SDC_PARTS) > $@

# The constraints reach the later stages through the synthesis results, so a
# change to them restarts the flow at the floorplan
$(RESULTS)/1_synth.sdc: $(FLOW_SDC) $(RESULTS)/1_synth.odb
	cp $(FLOW_SDC) $@

$(BUILD)/synth.v: $(RESULTS)/1_synth.odb
	cp $(RESULTS)/1_2_yosys.v $@

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc $(STAMPS)/floorplan
	$(ORFS) do-floorplan

place: $(BUILD)/placed.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place
	$(ORFS) do-place

$(BUILD)/placed.odb: $(RESULTS)/3_place.odb
	cp $< $@

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts
	$(ORFS) do-cts

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt
	$(ORFS) do-5_1_grt SETUP_SLACK_MARGIN=$(GRT_SETUP_MARGIN)

route: $(RESULTS)/5_route.odb

# The detailed route is kept as routed.odb, so that a change to the repair
# after it restarts from there
$(BUILD)/routed.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route
	cp $(RESULTS)/5_2_route.odb $@

# Slew, setup and hold repair on extracted wires, then fill. A round runs in
# a session of its own. With POST_ROUTE_ROUNDS = 2, a second round runs on
# the first one's database when the first writes the missed file; the second
# stopped its route on a scan input pin and did not converge in time (run 16).
#
# The base takes no round: the routed database goes to the threshold voltage
# swaps as it is. Extracted at SS, the routed mended design misses setup at
# one endpoint by 26.7 ps, meets hold at SS and FF, and has every slew within
# the Liberty limit of 320 ps (worst 300 ps); a swap closes such a miss
# without a route (run 18: 31.8 ps). The round's route of its 74 changed nets
# walks the whole core at about 25 minutes an iteration, after a stop on a
# scan input pin without an access point, which takes it over two hours
# (runs 26 to 28) and the release build past a working day.
POST_ROUTE_ROUNDS ?= 0

POST_ROUTE_RUN = $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/$(DESIGN)/post_route.tcl \
	  POST_ROUTE_SDC=$(abspath $(FLOW_SDC)) POST_ROUTE_SETUP_MARGIN=$(POST_ROUTE_SETUP_MARGIN) \
	  POST_ROUTE_HOLD_MARGIN=$(POST_ROUTE_HOLD_MARGIN) POST_ROUTE_MISSED=$(ROOT)/$(RESULTS)/5_2_route.missed

ifeq ($(POST_ROUTE_ROUNDS),0)
$(BUILD)/repaired.odb: $(BUILD)/routed.odb $(STAMPS)/post_route
	cp $(BUILD)/routed.odb $@
else
$(BUILD)/repaired.odb: $(BUILD)/routed.odb $(STAMPS)/post_route
	$(POST_ROUTE_RUN) POST_ROUTE_ROUND=1 RUN_LOG_NAME_STEM=5_2_post_route_1 \
	  ROUTED_ODB=$(ROOT)/$(BUILD)/routed.odb REPAIRED_ODB=$(ROOT)/$(RESULTS)/5_2_route.odb
	if [ $(POST_ROUTE_ROUNDS) -gt 1 ] && [ -e $(RESULTS)/5_2_route.missed ]; then \
	  cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_1.odb && \
	  $(POST_ROUTE_RUN) POST_ROUTE_ROUND=2 RUN_LOG_NAME_STEM=5_2_post_route_2 \
	    ROUTED_ODB=$(ROOT)/$(RESULTS)/5_2_route_1.odb REPAIRED_ODB=$(ROOT)/$(RESULTS)/5_2_route.odb; \
	fi
	cp $(RESULTS)/5_2_route.odb $@
endif

# The clock tree's leaf buffers and the scan port registers' clocks are
# mended on the routed database, and only the changed nets are routed again
$(BUILD)/clocked.odb: $(BUILD)/repaired.odb $(STAMPS)/clock_eco
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/$(DESIGN)/clock_eco.tcl RUN_LOG_NAME_STEM=5_2_clock_eco \
	  CLOCK_ECO_IN=$(ROOT)/$(BUILD)/repaired.odb CLOCK_ECO_OUT=$(ROOT)/$@ CLOCK_ECO_SDC=$(abspath $(FLOW_SDC)) \
	  CLOCK_ECO_DISTANCE=$(CLOCK_ECO_DISTANCE) CLOCK_ECO_EARLY=$(CLOCK_ECO_EARLY) CLOCK_ECO_SLEW=$(CLOCK_ECO_SLEW)

# From the swaps on, the design holds SLVT cells, so every later step loads
# both flavors
FINAL_VT := LVT SLVT

# The swaps write the flow's routed database, which fill takes next
$(RESULTS)/5_route.odb: $(BUILD)/clocked.odb $(STAMPS)/swap
	$(ORFS) ASAP7_USE_VT="$(FINAL_VT)" run RUN_SCRIPT=$(ROOT)/flow/$(DESIGN)/swap.tcl RUN_LOG_NAME_STEM=5_2_swap \
	  SWAP_IN=$(ROOT)/$(BUILD)/clocked.odb SWAP_OUT=$(ROOT)/$(RESULTS)/5_2_route.odb SWAP_SDC=$(abspath $(FLOW_SDC)) \
	  SWAP_SETUP_MARGIN=$(SWAP_SETUP_MARGIN) SWAP_HOLD_GUARD=$(SWAP_HOLD_GUARD) SWAP_SLVT_PCT=$(SWAP_SLVT_PCT)
	$(ORFS) ASAP7_USE_VT="$(FINAL_VT)" do-5_3_fillcell do-5_route do-5_route.sdc

final gds: $(BUILD)/final.gds

# The sign-off run reads synth.v beside the GDS. It follows 1_synth.odb, which
# already restarts the stages in between, so its date does not count here.
$(BUILD)/final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final | $(BUILD)/synth.v
	$(ORFS) ASAP7_USE_VT="$(FINAL_VT)" do-finish do-gds
	cp $(RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(RESULTS)/6_final.gds $@

$(BUILD)/final.odb: $(BUILD)/final.gds

# ============================================================================
# Layout picture
# ============================================================================

PICTURE_ODB  ?= $(BUILD)/final.odb
PICTURE_FILE ?= $(BUILD)/layout.png

# Drawn from whatever database is there, without rebuilding it
picture:
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_FILE=$(PICTURE_FILE) openroad -no_init -no_splash -exit -python flow/lib/picture.py

# ============================================================================
# Checks
# ============================================================================

# A fault case passes only when the check exits with a failure and prints
# its own failing summary, so that a crash is not taken for a catch
define expect_failure
	@$(1) > $(2) 2>&1; status=$$?; cat $(2); test $$status -ne 0 && grep -q '$(3)' $(2)
endef

COUNT_ODB ?= $(BUILD)/placed.odb

count:
	COUNT_ODB=$(COUNT_ODB) $(OPENROAD) flow/lib/count.tcl

check-floorplan: $(BUILD)/placed.odb
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(BUILD)/placed.odb \
	  BLOCK_CONFIG=flow/$(DESIGN)/config.mk BLOCK_SETUP=flow/$(DESIGN)/setup.tcl \
	  $(OPENROAD) flow/checks/floorplan.tcl

# Port registers within 5% of the ECO period of the mean arrival, and the
# insertion delay within 40% of the core period
SKEW_ODB  ?= $(RESULTS)/4_cts.odb
SKEW_RUN   = $(ORFS) ASAP7_USE_VT="$(FINAL_VT)" run RUN_SCRIPT=$(ROOT)/flow/checks/port_skew.tcl SKEW_SDC=$(abspath $(FLOW_SDC)) \
             SKEW_LIMIT_PS=50.8 SKEW_INSERTION_PS=420

# A routed database is extracted with OpenRCX, an earlier one estimated from
# the placement
check-skew: $(SKEW_ODB)
	$(SKEW_RUN) SKEW_ODB=$(abspath $(SKEW_ODB))

# The same check on a copy with one port register clocked late must fail
check-skew-fault: $(RESULTS)/4_cts.odb
	FAULT_IN=$(RESULTS)/4_cts.odb FAULT_OUT=$(BUILD)/fault_skew.odb $(OPENROAD) tests/cases/skew_late_register.tcl
	$(call expect_failure,$(SKEW_RUN) SKEW_ODB=$(abspath $(BUILD)/fault_skew.odb),$(BUILD)/fault_skew.log,port register off by [0-9.]* ps over)

# The same check on a copy of the routed database with one port register
# clocked late must fail
check-skew-routed-fault: $(BUILD)/final.gds
	FAULT_IN=$(BUILD)/final.odb FAULT_OUT=$(BUILD)/fault_skew_routed.odb $(OPENROAD) tests/cases/skew_late_register.tcl
	$(call expect_failure,$(SKEW_RUN) SKEW_ODB=$(abspath $(BUILD)/fault_skew_routed.odb),$(BUILD)/fault_skew_routed.log,port register off by [0-9.]* ps over)

# The same check on a placed copy with one macro turned must fail
check-floorplan-fault: $(BUILD)/placed.odb
	FAULT_IN=$(BUILD)/placed.odb FAULT_OUT=$(BUILD)/fault_rotated.odb \
	  $(OPENROAD) tests/cases/floorplan_rotated_macro.tcl
	$(call expect_failure,FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(BUILD)/fault_rotated.odb \
	  BLOCK_CONFIG=flow/$(DESIGN)/config.mk BLOCK_SETUP=flow/$(DESIGN)/setup.tcl \
	  $(OPENROAD) flow/checks/floorplan.tcl,$(BUILD)/fault_rotated.log,^floorplan check: [0-9]* failed)

# The same check on a placed copy with stacked data macros abutting must fail
check-floorplan-gap-fault: $(BUILD)/placed.odb
	FAULT_IN=$(BUILD)/placed.odb FAULT_OUT=$(BUILD)/fault_abutting.odb \
	  $(OPENROAD) tests/cases/floorplan_abutting_macros.tcl
	$(call expect_failure,FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(BUILD)/fault_abutting.odb \
	  BLOCK_CONFIG=flow/$(DESIGN)/config.mk BLOCK_SETUP=flow/$(DESIGN)/setup.tcl \
	  $(OPENROAD) flow/checks/floorplan.tcl,$(BUILD)/fault_abutting.log,^floorplan check: [0-9]* failed)

# Placed instance count and SLVT share
# The instance count is that of the placed design, which the plan gives
TARGETS_ODB       ?= $(BUILD)/placed.odb
TARGETS_COUNT_ODB ?= $(BUILD)/placed.odb

check-targets: $(TARGETS_ODB) $(TARGETS_COUNT_ODB)
	TARGETS_ODB=$(TARGETS_ODB) TARGETS_COUNT_ODB=$(TARGETS_COUNT_ODB) $(OPENROAD) flow/checks/targets.tcl

# The same check on a copy with a fifth of the cells in SLVT must fail
check-targets-fault: $(BUILD)/placed.odb
	FAULT_IN=$(BUILD)/placed.odb FAULT_OUT=$(BUILD)/fault_slvt.odb FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) tests/cases/slvt_swap.tcl
	$(call expect_failure,TARGETS_ODB=$(BUILD)/fault_slvt.odb TARGETS_COUNT_ODB=$(BUILD)/fault_slvt.odb \
	  $(OPENROAD) flow/checks/targets.tcl,$(BUILD)/fault_slvt.log,^FAIL  SLVT share)
	FAULT_IN=$(BUILD)/placed.odb FAULT_OUT=$(BUILD)/fault_count.odb $(OPENROAD) tests/cases/count_swept_sections.tcl
	$(call expect_failure,TARGETS_ODB=$(BUILD)/fault_count.odb TARGETS_COUNT_ODB=$(BUILD)/fault_count.odb \
	  $(OPENROAD) flow/checks/targets.tcl,$(BUILD)/fault_count.log,^FAIL  placed instances)

check-placed: $(BUILD)/placed.odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/checks/placed.tcl PLACED_ODB=$(ROOT)/$(BUILD)/placed.odb

# The same check on a placed copy with a scan output unbuffered must fail
check-placed-fault: $(BUILD)/placed.odb
	FAULT_IN=$(BUILD)/placed.odb FAULT_OUT=$(BUILD)/fault_unbuffered.odb \
	  $(OPENROAD) tests/cases/placed_unbuffered_output.tcl
	$(call expect_failure,$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/checks/placed.tcl PLACED_ODB=$(ROOT)/$(BUILD)/fault_unbuffered.odb,$(BUILD)/fault_unbuffered.log,^placed check: [0-9]* failed)

# Every SE pin is timed from scan_en in shift mode, setup and hold
SCAN_ENABLE_ODB ?= $(BUILD)/placed.odb
SCAN_ENABLE_SDC := $(abspath $(addprefix flow/constraints/$(DESIGN)_,shift.sdc io.sdc))
SCAN_ENABLE_RUN  = $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/checks/scan_enable.tcl RUN_LOG_NAME_STEM=scan_enable

check-scan-enable: $(SCAN_ENABLE_ODB)
	$(SCAN_ENABLE_RUN) SCAN_ENABLE_ODB=$(abspath $(SCAN_ENABLE_ODB)) SCAN_ENABLE_SDC="$(SCAN_ENABLE_SDC)"

# The same check with scan_en held by case analysis in shift must fail
check-scan-enable-fault: $(BUILD)/placed.odb
	$(call expect_failure,$(SCAN_ENABLE_RUN) SCAN_ENABLE_ODB=$(abspath $(BUILD)/placed.odb) \
	  SCAN_ENABLE_SDC="$(SCAN_ENABLE_SDC) $(abspath tests/cases/scan_enable_held.sdc)",$(BUILD)/fault_scan_enable.log,^FAIL  setup timed from scan_en)

signoff-early: $(BUILD)/placed.odb
	signoff run signoff/$(DESIGN).toml -j 4 --early $(BUILD)/placed.odb

# The full sign-off of the two released levels: the layout to GDS and views,
# the project's own scripts with their fault cases, and the command, then the
# timing ECO rounds with their sign-off. Every step runs, and the target
# fails if any of them failed. The counter snapshot edit of bwc_eco2 has its
# own target, signoff-eco2, outside this one (README, Revisions).
SIGNOFF_SCRIPTS := check-floorplan check-floorplan-fault check-floorplan-gap-fault check-placed check-placed-fault \
                   check-targets-fault check-skew-fault check-skew-routed-fault check-scan-fault check-scan-enable-fault check-views-fault \
                   xcheck xcheck-selftest
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, and
# SIGNOFF_FLAGS=--release applies the release bars. The command refuses the
# two together: a release compares its figures with a record written first.
SIGNOFF_FLAGS   ?=
SIGNOFF_FINAL   := TARGETS_ODB=$(BUILD)/final.odb SCAN_ODB=$(BUILD)/final.odb SKEW_ODB=$(BUILD)/final.odb \
                   SCAN_ENABLE_ODB=$(BUILD)/final.odb \
                   SCAN_FLAVORS="$(FINAL_VT)"

signoff: views-bwc
	@failed=""; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$script || failed="$$failed $$script"; \
	done; \
	$(MAKE) --no-print-directory check-targets $(SIGNOFF_FINAL) || failed="$$failed check-targets"; \
	$(MAKE) --no-print-directory check-scan $(SIGNOFF_FINAL) || failed="$$failed check-scan"; \
	$(MAKE) --no-print-directory check-skew $(SIGNOFF_FINAL) || failed="$$failed check-skew"; \
	$(MAKE) --no-print-directory check-scan-enable $(SIGNOFF_FINAL) || failed="$$failed check-scan-enable"; \
	signoff run signoff/$(DESIGN).toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory signoff-eco || failed="$$failed signoff-eco"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Wire estimate of the global route against extraction, on the worst
# endpoints, from whatever databases are there
RC_GRT_ODB    ?= $(RESULTS)/5_1_grt.odb
RC_ROUTED_ODB ?= $(BUILD)/routed.odb
RC_DIR        ?= $(BUILD)/rc_correlation

rc-correlation:
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/checks/rc_correlation.tcl RUN_LOG_NAME_STEM=rc_correlation \
	  RC_GRT_ODB=$(abspath $(RC_GRT_ODB)) RC_ROUTED_ODB=$(abspath $(RC_ROUTED_ODB)) \
	  RC_SDC=$(abspath $(FLOW_SDC)) RC_DIR=$(abspath $(RC_DIR))

# ============================================================================
# Continuous integration
# ============================================================================

# The flow runs through placement only
ci-flow: place check-floorplan check-floorplan-fault check-floorplan-gap-fault check-placed check-placed-fault check-targets check-targets-fault check-scan check-scan-enable check-scan-enable-fault signoff-early

# Lock, bench, coverage and mutants on the RTL, in a folder of their own
GATE_THREADS ?= 6

signoff-gate:
	signoff run signoff/$(DESIGN).toml -j $(GATE_THREADS) --out build/signoff/gate --only lock,design,bench,coverage,mutants

ci-front: signoff-gate xcheck xcheck-selftest

# The same on the patched RTL of bwc_eco2
.PHONY: ci-front-eco2

ci-front-eco2: signoff-gate-eco2 xcheck-eco2 xcheck-selftest-eco2

# Both front checks and the flow run side by side. The flow's steps take
# 8 of the 15 cores, and the two front runs share the other seven.
ci:
	$(MAKE) --no-print-directory -j 3 --output-sync=recurse ci-flow ci-front ci-front-eco2 \
	  GATE_THREADS=4 ECO2_GATE_THREADS=3

clean:
	rm -rf $(BUILD)

-include tb/bench.mk
-include flow/model.mk
-include flow/scan.mk
-include flow/eco.mk
-include flow/eco_checks.mk
-include flow/eco2_front.mk
-include flow/eco2_checks.mk
-include flow/eco2.mk
-include flow/eco2_equiv.mk
-include flow/views.mk
