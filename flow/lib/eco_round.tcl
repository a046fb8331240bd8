# ============================================================================
# eco_round.tcl
# Opening and closing steps of a timing ECO round
# ============================================================================

source [file join [file dirname [info script]] eco.tcl]

# Reads the round's input database with every flavor's abstracts, extracts
# it, reads the ECO constraints and returns the figures of each corner
proc eco_round_open {round} {
  read_db $::env(ECO_IN)

  # The base was built in LVT alone, so the SLVT abstracts join here
  foreach lef $::env(ADDITIONAL_LEFS) {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
      read_lef -library $lef
    }
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)

  set stem [file rootname $::env(ECO_OUT)]
  eco_extract $::env(ECO_IN) ${stem}_in.spef
  set ::clock_tree_built 1
  foreach sdc $::env(ECO_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]

  set before [dict create]
  foreach corner $::env(CORNERS) {
    dict set before $corner [eco_figures $corner $::env(REPORTS_DIR)/eco_${round}_${corner}_before.rpt]
  }
  return $before
}

# Fill out, clock network held, and the design as it stands recorded, ahead
# of the edits. Returns the held clock cells, the snapshot and the wires.
proc eco_round_edits {} {
  remove_fillers
  set held     [eco_hold_clocks]
  set snapshot [eco_snapshot]
  set wires    [eco_begin_edits]
  return [list $held $snapshot $wires]
}

# Places and routes the changed cells, fills, writes the round's database
# and reports each corner's figures before and after
proc eco_round_close {round before snapshot wires held changes} {
  set_placement_padding -global -left 0 -right 0
  set place_args {}
  if {[env_var_exists_and_non_empty DETAIL_PLACEMENT_ARGS]} {
    set place_args $::env(DETAIL_PLACEMENT_ARGS)
  }
  eco_place [eco_round_swaps_kept $snapshot] {*}$place_args

  # Only the changed nets are routed again, as after the base's repair, and
  # a stop on a pin without an access point (DRT-1231) routes that pin's net
  # again. Threshold voltage swaps alone change no net, and then every wire
  # goes back as it was without a route.
  if {[llength [eco_changed_nets $snapshot]] > 0} {
    set violations [eco_route $snapshot $wires $::env(REPORTS_DIR)/eco_${round}_drc.rpt changed]
  } else {
    set block [ord::get_db_block]
    dict for {name wire} $wires {
      $wire attach [$block findNet $name]
    }
    set violations 0
    utl::report "No net changed: every wire kept, no route"
  }
  eco_release_clocks $held
  eco_fill

  eco_write $::env(ECO_OUT)
  eco_extract $::env(ECO_OUT) [file rootname $::env(ECO_OUT)].spef
  set after [dict create]
  foreach corner $::env(CORNERS) {
    dict set after $corner [eco_figures $corner $::env(REPORTS_DIR)/eco_${round}_${corner}_after.rpt]
  }
  eco_report_figures $before $after $violations $changes
}

# Closing of a round that changed no net and moved no cell, threshold
# voltage swaps at most: fill and wires stay as they were, the database is
# written, and the figures after are timed on the parasitics already read,
# which still hold since no wire changed
proc eco_round_close_kept {round before snapshot changes} {
  set nets [eco_changed_nets $snapshot]
  if {[llength $nets] > 0} {
    error "eco: [llength $nets] nets changed in a round without a route"
  }
  foreach kind {added moved removed} {
    if {[llength [dict get $changes $kind]] > 0} {
      error "eco: instances $kind in a round without a route"
    }
  }
  utl::report "No net changed: every wire and the fill kept, no route"

  eco_write $::env(ECO_OUT)
  set after [dict create]
  foreach corner $::env(CORNERS) {
    dict set after $corner [eco_figures $corner $::env(REPORTS_DIR)/eco_${round}_${corner}_after.rpt]
    report_checks -scenes $corner -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
      -digits 1 > $::env(REPORTS_DIR)/eco_${round}_${corner}_setup.rpt
  }
  eco_report_figures $before $after 0 $changes
}

# The snapshot with each threshold voltage swap taken in, so that the placer
# leaves swapped cells where they are. They keep their footprint and wires.
proc eco_round_swaps_kept {snapshot} {
  set insts [dict get $snapshot insts]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $insts $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set was    [dict get $insts $name]
    set entry  [list $master {*}[$inst getLocation] [$inst getOrient]]
    set strip  {_ASAP7_75t_[A-Z]+$}
    if {[regsub $strip $master ""] eq [regsub $strip [lindex $was 0] ""] && [lrange $entry 1 end] eq [lrange $was 1 end]} {
      dict set insts $name $entry
    }
  }
  dict set snapshot insts $insts
  return $snapshot
}

# The snapshot's standard cells, as the specification counts instances for
# the ECO and make check-eco-touched does: fill, decap, taps and macros left
# out. A round that keeps the fill would otherwise count its fillers too.
proc eco_round_cells {snapshot} {
  set cells [dict create]
  dict for {name entry} [dict get $snapshot insts] {
    set master [[ord::get_db] findMaster [lindex $entry 0]]
    if {$master ne "NULL" && ![$master isBlock] && ![regexp {^(FILLER|TAPCELL|DECAP)} [lindex $entry 0]]} {
      dict set cells $name $entry
    }
  }
  dict set snapshot insts $cells
  return $snapshot
}

# Touched instances of this round and the rounds before, against the budget
proc eco_round_budget {snapshot changes} {
  set previous [expr {[env_var_exists_and_non_empty ECO_TOUCHED] ? $::env(ECO_TOUCHED) : ""}]
  eco_touch_budget [eco_round_cells $snapshot] $changes $previous [file rootname $::env(ECO_OUT)]_touched.txt 4.0
}
