# ============================================================================
# round_2.tcl
# Timing ECO round 2: sizing and buffering, then hold, where round 1 left a
# miss
# ============================================================================

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB_DIR)/eco_round.tcl

set before [eco_round_open round_2]

# The round edits only where setup or hold fails at the ECO period in a
# corner. Otherwise its database is its input, and no net is routed again.
set failing {}
foreach corner $::env(CORNERS) {
  if {[dict get $before $corner wns] < 0 || [dict get $before $corner hold] < 0} {
    lappend failing $corner
  }
}

if {[llength $failing] == 0} {
  utl::report "Setup and hold met at the ECO period in every corner: no edit"
  set snapshot [eco_snapshot]
  set changes  [eco_report_changes $snapshot]
  eco_round_budget $snapshot $changes
  eco_round_close_kept round_2 $before $snapshot $changes
} else {
  utl::report "Setup or hold fails at the ECO period in [join $failing {, }]: sizing, buffering and hold repair"
  lassign [eco_round_edits] held snapshot wires

  # The resizer stays off SLVT, which only round 1's swaps add. It times the
  # nets that it changes on estimated wires, which read about 30 ps better
  # than the same nets rerouted and extracted (post-route repair, runs 13 to
  # 15), so it aims that far beyond the period.
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,buffer -skip_pin_swap \
    -skip_gate_cloning -skip_vt_swap -skip_crit_vt_swap -verbose

  # Hold only where the round broke it. The flow's 15 ps margin would buffer
  # thousands of met endpoints of the base, each a net to route again.
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

  set changes [eco_report_changes $snapshot]
  eco_round_budget $snapshot $changes
  eco_round_close round_2 $before $snapshot $wires $held $changes
}
