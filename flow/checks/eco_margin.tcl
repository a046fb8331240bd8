# ============================================================================
# eco_margin.tcl
# Setup and hold margin of a routed database
# ============================================================================

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB_DIR)/eco.tcl
read_db $::env(MARGIN_ODB)

set block [ord::get_db_block]
set mode  $::env(MARGIN_MODE)
set spef  $::env(MARGIN_SPEF)

proc give_up {message} {
  puts "eco margin: $message"
  exit 1
}

# A master without Liberty would be timed as a wire
set missing {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {![regexp {^(FILLER|TAPCELL|DECAP)} $master] && [llength [get_lib_cells -quiet */$master]] == 0} {
    lappend missing $master
  }
}
if {[llength $missing] > 0} {
  give_up "[llength $missing] masters without Liberty ([lrange $missing 0 4])"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set routed   {}
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    lappend routed [$net getName]
  } else {
    lappend unrouted [$net getName]
  }
}

if {[llength $routed] > 0} {
  if {[llength $unrouted] > 0} {
    give_up "[llength $unrouted] loaded nets without wires ([lrange $unrouted 0 4]), so not all can be extracted"
  }

  # A second mode of the same database reads the SPEF that the first wrote
  if {[env_var_equals MARGIN_REUSE_SPEF 1]} {
    if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(MARGIN_ODB)]} {
      give_up "no SPEF of this database at $spef"
    }
    set parasitics "extracted, read from [file tail $spef]"
  } else {
    define_process_corner -ext_model_index 0 X
    if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
      give_up "extraction failed: $message"
    }
    file mkdir [file dirname $spef]
    write_spef $spef
    set parasitics "extracted by OpenRCX into [file tail $spef]"
  }

  # ASAP7 has one rule set, so every corner reads the same SPEF
  foreach corner $::env(CORNERS) {
    if {[catch {read_spef -corner $corner $spef} message]} {
      give_up "corner $corner cannot read $spef: $message"
    }
  }

  if {[catch {eco_check_annotation} message]} {
    give_up $message
  }
} elseif {[env_var_equals MARGIN_ESTIMATE 1]} {
  # Unrouted databases only, for trials before detailed routing. Clock wires
  # are estimated on M5, as the flow's clock stage estimates them.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "ESTIMATED from the global route, not extracted"
  } else {
    estimate_parasitics -placement
    set parasitics "ESTIMATED from the placement, not extracted"
  }
} else {
  give_up "no routed net in [file tail $::env(MARGIN_ODB)], nothing to extract"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port delays count from the mean register arrival of the built tree
set ::clock_tree_built 1
foreach sdc $::env(MARGIN_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set periods {}
foreach clock [all_clocks] {
  lappend periods [format "%s %.1f ps" [get_name $clock] [get_property $clock period]]
}
puts "eco margin: [file tail $::env(MARGIN_ODB)], mode $mode ([join $periods {, }]), parasitics $parasitics"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Worst and total negative slack in ps, failing endpoints, and the cells on
# the worst failing path to each endpoint. The paths are walked at once,
# because the next search frees them. Macros lie on many paths but are
# frozen, so only cells count.
proc margin {corner side} {
  set scene [sta::find_scene $corner]
  set worst [sta::worst_slack_scene $scene $side]
  set total [sta::total_negative_slack_scene_cmd $scene $side]
  set failing 0
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    if {[$path_end slack] >= 0.0} {
      continue
    }
    incr failing
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $inst]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
        dict set cells [$inst getName] 1
      }
    }
  }
  set worst_ps [expr {$worst > 1.0 ? "none" : [format "%.1f" [expr {$worst * 1e12}]]}]
  return [list $worst_ps [format "%.1f" [expr {$total * 1e12}]] $failing [dict size $cells]]
}

set corners $::env(CORNERS)
set slow [lindex $corners 0]
set fast [lindex $corners end]

lassign [margin $slow max] setup_wns setup_tns setup_failing setup_cells
set lines [list [list setup $slow $setup_wns $setup_tns $setup_failing]]
lassign [margin $fast max] wns tns failing
lappend lines [list setup $fast $wns $tns $failing]
foreach corner [list $slow $fast] {
  lassign [margin $corner min] wns tns failing
  lappend lines [list hold $corner $wns $tns $failing]
}

# A second mode gets one summary line
if {$mode ne "func"} {
  set parts {}
  foreach line $lines {
    lassign $line check corner wns tns count
    lappend parts "$check $corner WNS $wns ps TNS $tns ps $count failing"
  }
  puts "eco margin $mode: [join $parts {; }]"
  exit 0
}

puts [format "%-6s %-6s %10s %12s %10s" check corner "WNS (ps)" "TNS (ps)" failing]
foreach line $lines {
  puts [format "%-6s %-6s %10s %12s %10d" {*}$line]
}

# ----------------------------------------------------------------------------
# Cells on failing setup paths
# ----------------------------------------------------------------------------

# Counted as sign-off counts placed_cells: macros, fill, decap and taps out
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]] && [$inst isPlaced]} {
    incr placed
  }
}
set share [expr {$placed > 0 ? 100.0 * $setup_cells / $placed : 0.0}]
puts [format "eco margin: %d distinct cells on the %d failing setup paths at %s, %.2f%% of %d placed cells" \
  $setup_cells $setup_failing $slow $share $placed]

# ----------------------------------------------------------------------------
# Worst setup path
# ----------------------------------------------------------------------------

# Named by start and end, for the rounds' timing histories
set worst_path [lindex [find_timing_paths -path_delay max -scenes $slow -sort_by_slack \
                          -group_path_count 1 -endpoint_path_count 1] 0]
if {$worst_path eq ""} {
  give_up "no setup path at $slow"
}
puts [format "eco margin: worst setup path at %s from %s to %s, slack %.1f ps" $slow \
  [get_full_name [get_property $worst_path startpoint]] [get_full_name [get_property $worst_path endpoint]] \
  [get_property $worst_path slack]]
