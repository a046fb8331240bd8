# ============================================================================
# repair.tcl
# Setup, hold and slew repair of the routed snapshot edit
# ============================================================================

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB_DIR)/eco_round.tcl
source [file join [file dirname [info script]] rounds.tcl]

set round  round_$::env(ECO2_ROUND)
set before [eco_round_open $round]

# The round edits only where a corner fails. Otherwise its database is its
# input, and no net is routed again.
set failing {}
foreach corner $::env(CORNERS) {
  set figures [dict get $before $corner]
  if {[dict get $figures wns] < 0 || [dict get $figures hold] < 0
      || [dict get $figures slew] > 0 || [dict get $figures cap] > 0} {
    lappend failing $corner
  }
}

if {[llength $failing] == 0} {
  utl::report "Setup, hold and slew met at the ECO period in every corner: no edit"
  set snapshot [eco_snapshot]
  set changes  [eco_report_changes $snapshot]
  eco2_budget $snapshot $changes $::env(ECO_TOUCHED)
  eco_round_close_kept $round $before $snapshot $changes
} else {
  utl::report "Repair in [join $failing {, }]"
  lassign [eco_round_edits] held snapshot wires

  # The new nets are timed on estimated wires, and every other net keeps
  # its extracted parasitics, so only the new nets can break slew
  if {[dict get $before [lindex $::env(CORNERS) 0] slew] > 0 || [dict get $before [lindex $::env(CORNERS) 0] cap] > 0} {
    repair_design -verbose
  }

  # As in the timing ECO's second round: no SLVT, and setup aimed past the
  # period by the margin that rerouted, extracted nets lose
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,buffer -skip_pin_swap \
    -skip_gate_cloning -skip_vt_swap -skip_crit_vt_swap -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

  set changes [eco_report_changes $snapshot]
  eco2_budget $snapshot $changes $::env(ECO_TOUCHED)
  eco2_round_close $round $before $snapshot $wires $held $changes
}
