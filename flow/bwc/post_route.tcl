# ============================================================================
# post_route.tcl
# Slew, setup and hold repair on extracted parasitics
# ============================================================================

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB_DIR)/eco.tcl

read_db $::env(ROUTED_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set stem    [file rootname $::env(REPAIRED_ODB)]
set reports $::env(REPORTS_DIR)
set round   $::env(POST_ROUTE_ROUND)

# ----------------------------------------------------------------------------
# Timing as routed
# ----------------------------------------------------------------------------

# Port delays count from the mean register arrival, so the constraints are
# read once the parasitics are there and with the tree marked as built.
eco_extract $::env(ROUTED_ODB) ${stem}_routed.spef
set ::clock_tree_built 1
read_sdc $::env(POST_ROUTE_SDC)
set_propagated_clock [all_clocks]

# The earlier stages keep slew to 250 ps on estimated wires. Here the wires
# are extracted, so 10% below the library's 320 ps is enough, and far fewer
# nets change.
set_max_transition 288 [current_design]

foreach corner $::env(CORNERS) {
  set before($corner) [eco_figures $corner $reports/post_route_${round}_${corner}_before.rpt]
  utl::report [format "Before round %d, %s: WNS %.1f, TNS %.1f, hold %.1f, slew %d, cap %d" $round $corner \
    {*}[dict values $before($corner)]]
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Changed nets are timed on estimated wires during the repair. In run 13 the
# repair closed the probe read to +0.6 ps on that view and the rerouted,
# extracted database read -36.1 ps, and two pins came out over the slew
# limit. So setup is repaired with a margin, and a second round runs on the
# new extraction while setup or slew still misses.
set setup_margin $::env(POST_ROUTE_SETUP_MARGIN)

# The input comes before the flow's fill step, so this removes nothing unless
# the input was filled.
remove_fillers

set padding 0
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
  set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set_placement_padding -global -left $padding -right $padding
set place_args {}
if {[env_var_exists_and_non_empty DETAIL_PLACEMENT_ARGS]} {
  set place_args $::env(DETAIL_PLACEMENT_ARGS)
}
set design_args {}
append_env_var design_args SLEW_MARGIN -slew_margin 1
append_env_var design_args CAP_MARGIN -cap_margin 1
# Hold is repaired to a smaller margin than on estimated wires. At 15 ps the
# repair added 820 hold buffers for a 6.4 ps miss at FF, and routing them
# stopped on a pin without an access point (run 14).
set hold_margin $::env(POST_ROUTE_HOLD_MARGIN)

# One round a session. In one session, the second round stopped at once in
# the repair (EST-0104, inconsistent parasitics state): the estimator kept
# watching the database after the first round's SPEF was read, so the
# route and the wires detached for the edits left its nets invalid (run 15).
# The Makefile therefore runs a second session on this round's database
# when the file named by POST_ROUTE_MISSED is written.
file delete $::env(POST_ROUTE_MISSED)

set held     [eco_hold_clocks]
set snapshot [eco_snapshot]
set wires    [eco_begin_edits]

repair_design {*}$design_args -verbose
# Pin swaps are left out, since they lost slack in trial runs on routed wires
repair_timing -setup -setup_margin $setup_margin \
  -sequence unbuffer,sizeup,sizedown,buffer,clone,split -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

set changes [eco_report_changes $snapshot]

# Only the changed nets are routed around the kept wires. A stop of the
# router on a pin without an access point (DRT-1231) is answered inside
# eco_route by routing that pin's net again. Routing the 1,035 scan enable
# nets with them did not prevent such stops (runs 16, 17, 26 and 27 stopped
# on scan input pins) and made every route of this stage a route of some
# 1,100 nets over the whole core, at about 20 minutes an iteration (run 27).
eco_place $snapshot {*}$place_args
set violations [eco_route $snapshot $wires $reports/post_route_${round}_drc.rpt changed]
eco_release_clocks $held
if {![design_is_routed]} {
  error "post_route: unrouted nets after detailed route in round $round"
}

# ----------------------------------------------------------------------------
# Timing as repaired
# ----------------------------------------------------------------------------
eco_write $::env(REPAIRED_ODB)
eco_extract $::env(REPAIRED_ODB) ${stem}.spef
foreach corner $::env(CORNERS) {
  set after($corner) [eco_figures $corner $reports/post_route_${round}_${corner}_after.rpt]
}
set slow [lindex $::env(CORNERS) 0]
utl::report [format "Round %d, %s: WNS %.1f, TNS %.1f, hold %.1f, slew %d, cap %d" $round $slow \
  {*}[dict values $after($slow)]]
set missed 0
foreach corner $::env(CORNERS) {
  if {[dict get $after($corner) wns] < 0 || [dict get $after($corner) hold] < 0
      || [dict get $after($corner) slew] > 0 || [dict get $after($corner) cap] > 0} {
    set missed 1
  }
}

eco_report_figures [array get before] [array get after] $violations $changes

# A second round only on a clean route, and never after the second
if {$missed && $violations == 0 && $round < 2} {
  set stream [open $::env(POST_ROUTE_MISSED) w]
  puts $stream "round $round missed: [dict get $after($slow) wns] ps setup at $slow"
  close $stream
  utl::report "Round $round missed a target: a second round follows"
}
