# ============================================================================
# rounds.tcl
# Wires, route and closing steps of the bwc_eco2 sessions
# ============================================================================

# Route of the changed nets, which fills the rows again
source $::env(FLOW_LIB_DIR)/held_route.tcl

# A database with both flavors' abstracts, as the timing ECO reads it
proc eco2_read {odb} {
  read_db $odb
  foreach lef $::env(ADDITIONAL_LEFS) {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
      read_lef -library $lef
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Unchanged nets get their detached wires back and changed nets lose
# theirs. Returns the changed nets.
proc eco2_keep_wires {snapshot wires} {
  set block   [ord::get_db_block]
  set changed [eco_changed_nets $snapshot]
  set lookup  [dict create]
  foreach name $changed {
    dict set lookup $name 1
  }
  dict for {name wire} $wires {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $lookup $name]} {
      $wire attach $net
    } else {
      odb::dbWire_destroy $wire
    }
  }
  eco_destroy_wires $changed
  return $changed
}

# Figures of each corner on the parasitics last read
proc eco2_figures {stage} {
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    dict set figures $corner [eco_figures $corner $::env(REPORTS_DIR)/eco2_${stage}_${corner}.rpt]
    report_checks -scenes $corner -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
      -digits 1 > $::env(REPORTS_DIR)/eco2_${stage}_${corner}_setup.rpt
    report_checks -scenes $corner -path_delay min -format full_clock_expanded -fields {slew cap fanout} \
      -digits 1 > $::env(REPORTS_DIR)/eco2_${stage}_${corner}_hold.rpt
  }
  return $figures
}

# Places the changed cells, routes the changed nets, fills, writes the
# round's database and reports each corner's figures before and after
proc eco2_round_close {round before snapshot wires held changes} {
  set_placement_padding -global -left 0 -right 0
  set place_args {}
  if {[env_var_exists_and_non_empty DETAIL_PLACEMENT_ARGS]} {
    set place_args $::env(DETAIL_PLACEMENT_ARGS)
  }
  eco_place [eco_round_swaps_kept $snapshot] {*}$place_args

  set nets [eco2_keep_wires $snapshot $wires]
  set violations 0
  if {[llength $nets] > 0} {
    set violations [eco2_route $nets]
  } else {
    eco_fill
  }
  eco_release_clocks $held

  eco_write $::env(ECO_OUT)
  eco_extract $::env(ECO_OUT) [file rootname $::env(ECO_OUT)].spef
  eco_report_figures $before [eco2_figures ${round}_after] $violations $changes
}

# Touched instances of the edit and the rounds since, against the budget
proc eco2_budget {snapshot changes previous} {
  eco_touch_budget [eco_round_cells $snapshot] $changes $previous \
    [file rootname $::env(ECO_OUT)]_touched.txt $::env(ECO2_TOUCHED_PCT)
}
