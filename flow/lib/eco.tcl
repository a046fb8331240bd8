# ============================================================================
# eco.tcl
# Edits, placement and routing on a routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Command line of a separate openroad session, with the flow's thread count
proc eco_openroad {} {
  set openroad openroad
  if {[env_var_exists_and_non_empty OPENROAD_EXE]} {
    set openroad $::env(OPENROAD_EXE)
  }
  set threads 4
  if {[env_var_exists_and_non_empty NUM_CORES]} {
    set threads $::env(NUM_CORES)
  }
  return [list $openroad -no_init -no_splash -threads $threads]
}

# Extracted in a session of its own, then read into every corner. Extraction
# rewrites the wires of the session's database, and the detailed router then
# breaks on every net that keeps its wire. Read without -corner, the SPEF
# reaches one corner only and the other is timed from estimates.
proc eco_extract {odb spef} {
  set commands [join [list \
    "read_db $odb" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
    "write_spef $spef" \
    "exit"] "\n"]
  file delete $spef
  exec {*}[eco_openroad] << $commands > [file rootname $spef]_extract.log 2>@1
  if {![file exists $spef]} {
    error "eco: no parasitics extracted from $odb"
  }
  set ::eco_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  eco_check_annotation
}

# The parasitics last extracted, read again. After a swap of flavor the
# session's worst slack read -584.7 ps at SS where the paths and a session
# that read the SPEF again gave +23.2 ps (base swaps, first trial); the
# swapped cells' nets had lost their annotation. Swaps keep every wire, so
# the same SPEF still holds.
proc eco_reread_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::eco_spef
  }
  eco_check_annotation
}

# Every corner must see the extracted wire capacitance. Without a SPEF a net
# reads no wire capacitance at all, since nothing was estimated.
proc eco_check_annotation {} {
  set sample {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
      lappend sample [$net getName]
      if {[llength $sample] == 20} {
        break
      }
    }
  }
  if {[llength $sample] == 0} {
    error "eco: no routed signal net to check the parasitics on"
  }
  foreach corner $::env(CORNERS) {
    set total 0.0
    foreach name $sample {
      utl::redirectStringBegin
      report_net -scene $corner $name
      set report [utl::redirectStringEnd]
      if {![regexp {Wire capacitance: ([0-9.]+)} $report -> wire]} {
        error "eco: no wire capacitance for $name in $corner"
      }
      set total [expr {$total + $wire}]
    }
    if {$total <= 0.0} {
      error "eco: corner $corner has no extracted parasitics"
    }
  }

  utl::redirectStringBegin
  report_parasitic_annotation
  set report [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $report -> missing]} {
    error "eco: no parasitic annotation summary"
  }
  utl::report "Parasitics read into corners $::env(CORNERS), unannotated drivers: $missing"
}

# ----------------------------------------------------------------------------
# Timing figures
# ----------------------------------------------------------------------------

# Worst and total negative setup slack, hold slack, and the pins over their
# slew limit, for one corner
proc eco_figures {corner report} {
  set scene [sta::find_scene $corner]
  set figures [dict create \
    wns  [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    tns  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]

  report_check_types -scenes $corner -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set text [read $file]
  close $file
  set slew 0
  set cap  0
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      continue
    }
    if {[string match *VIOLATED* $line]} {
      if {$kind eq "slew"} {
        incr slew
      } elseif {$kind eq "capacitance"} {
        incr cap
      } else {
        error "eco: violation outside a section in $report"
      }
    }
  }
  dict set figures slew $slew
  dict set figures cap  $cap
  return $figures
}

# Before and after table, one line a figure, corner and round
proc eco_report_figures {before after violations changes} {
  utl::report [format "%-6s %-9s %10s %10s" corner figure before after]
  foreach corner $::env(CORNERS) {
    foreach figure {wns tns hold slew cap} {
      utl::report [format "%-6s %-9s %10.1f %10.1f" $corner $figure \
        [dict get [dict get $before $corner] $figure] [dict get [dict get $after $corner] $figure]]
    }
  }
  utl::report [format "%-6s %-9s %10s %10d" all route_drc - $violations]
  utl::report [format "%-6s %-9s %10s %10d" all changed - \
    [expr {[llength [dict get $changes added]] + [llength [dict get $changes resized]]}]]
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# A clock gate has data inputs, which repair may need to buffer, so it is
# not held. It cannot be resized, since every clock gate master is kept from
# the resizer.
proc eco_gates_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ne "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The clock tree is kept as built, so its nets and the cells that drive them
# are marked don't-touch during repair. Returns what was marked, for
# eco_release_clocks.
proc eco_hold_clocks {} {
  set nets  {}
  set insts {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![$inst isDoNotTouch] && ![eco_gates_clock $inst]} {
        lappend insts $inst
      }
    }
  }
  set insts [lsort -unique $insts]
  foreach net $nets {
    $net setDoNotTouch 1
  }
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  utl::report "Clock nets held: [llength $nets], clock cells held: [llength $insts]"
  return [list $nets $insts]
}

proc eco_release_clocks {held} {
  lassign $held nets insts
  foreach net $nets {
    $net setDoNotTouch 0
  }
  foreach inst $insts {
    $inst setDoNotTouch 0
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The resizer builds the tree of a net that has a wire from its routes, and
# on a database read in routed that stops it (RSZ-0074) or crashes it in
# BufferMove. Signal wires are therefore detached before any edit, and the
# resizer works from Steiner trees: the nets that it changes are estimated
# from the placement, and every other net keeps its extracted parasitics.
# Returns the detached wires by net name, for eco_route.
proc eco_begin_edits {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net getSigType] eq "SIGNAL" && $wire ne "NULL"} {
      $wire detach
      dict set wires [$net getName] $wire
    }
  }
  est::set_parasitics_src placement
  utl::report "Signal wires detached ahead of the edits: [dict size $wires]"
  return $wires
}

# Cells on the setup paths of one corner with less than margin ps of slack
# take the faster threshold voltage of the same cell, worst path first, while
# that flavor stays within its share of all standard cells and the swaps
# within most. The flavors share footprint and pins, so every wire stays.
# Registers and clock gates keep their flavor, since the clock tree and its
# sinks are frozen for the ECO. A cell whose output has less than hold_guard
# ps of hold slack in any corner keeps its flavor too, so that the swaps
# cannot open a hold miss. The paths are found again after each pass, since
# a path that reached the margin can leave the next worst path of its
# endpoint below it; three passes at most. Returns the number of cells
# swapped.
proc eco_swap_vt {corner from to share margin most {hold_guard ""}} {
  set block [ord::get_db_block]
  set cells 0
  set fast  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      incr cells
      if {[string match *_ASAP7_75t_$to [$master getName]]} {
        incr fast
      }
    }
  }
  set limit [expr {int(floor($share * $cells / 100.0))}]

  set swapped 0
  set guarded [dict create]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set start $swapped

    # The candidates are read off the paths first: a path found before a
    # swap points into a timing graph that the swap rebuilds
    set candidates [dict create]
    set paths [find_timing_paths -path_delay max -scenes $corner -slack_max $margin \
                 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
      foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
          dict set candidates [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }
      }
    }
    set count [llength $paths]
    unset paths

    dict for {inst_name term} $candidates {
      set inst [$block findInst $inst_name]
      set name [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || [regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)} $name]
          || ![regsub "_ASAP7_75t_$from\$" $name "_ASAP7_75t_$to" target]} {
        continue
      }
      set lib_cell [lindex [get_lib_cells -quiet */$target] 0]
      if {$lib_cell eq "" || [[ord::get_db] findMaster $target] eq "NULL"} {
        continue
      }
      if {$hold_guard ne ""} {
        set pin  [sta::find_pin "$inst_name/$term"]
        if {$pin eq "NULL" || $pin eq ""} {
          error "eco: no timing pin $inst_name/$term"
        }
        set hold [get_property $pin slack_min]
        if {[string is double -strict $hold] && $hold < $hold_guard} {
          dict set guarded $inst_name 1
          continue
        }
      }
      if {$fast >= $limit || $swapped >= $most} {
        utl::report "Threshold voltage swaps: $swapped, $to cells $fast, at the limit of $limit cells or $most swaps"
        return $swapped
      }
      replace_cell [sta::find_instance $inst_name] $lib_cell
      incr fast
      incr swapped
    }
    if {$swapped > $start} {
      eco_reread_parasitics
    }
    utl::report [format "Threshold voltage swap pass %d: %d paths below %s ps, %d cells swapped, %d kept for hold" \
      $pass $count $margin [expr {$swapped - $start}] [dict size $guarded]]
    if {$swapped == $start} {
      break
    }
  }
  utl::report "Threshold voltage swaps: $swapped, $to cells $fast of $cells"
  return $swapped
}

# ----------------------------------------------------------------------------
# Snapshot and comparison
# ----------------------------------------------------------------------------

# Master, location and orientation of every instance, and for every signal
# net the same of each cell that it joins. A net whose entry differs later
# has lost its routing. The flavors of a cell differ only in their implant
# layers, so a net's entry leaves out the threshold voltage, and a swap of
# flavor keeps the wires.
proc eco_snapshot {} {
  set insts [dict create]
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set place  [list {*}[$inst getLocation] [$inst getOrient]]
    dict set insts [$inst getName] [list $master {*}$place]
    dict set cells [$inst getName] [list [regsub {_ASAP7_75t_[A-Z]+$} $master ""] {*}$place]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      lappend pins [list $name [[$iterm getMTerm] getName] [dict get $cells $name]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [dict create insts $insts nets $nets]
}

# Instances added, removed, resized or moved since the snapshot
proc eco_changed_insts {before} {
  set after   [dict get [eco_snapshot] insts]
  set old     [dict get $before insts]
  set added   {}
  set resized {}
  set moved   {}
  set removed {}
  dict for {name entry} $after {
    if {![dict exists $old $name]} {
      lappend added $name
      continue
    }
    set was [dict get $old $name]
    if {[lindex $was 0] ne [lindex $entry 0]} {
      lappend resized $name
    } elseif {$was ne $entry} {
      lappend moved $name
    }
  }
  dict for {name entry} $old {
    if {![dict exists $after $name]} {
      lappend removed $name
    }
  }
  return [dict create added $added resized $resized moved $moved removed $removed]
}

# Signal nets that are new or whose pins changed or moved since the snapshot
proc eco_changed_nets {before} {
  set old [dict get $before nets]
  set changed {}
  dict for {name pins} [dict get [eco_snapshot] nets] {
    if {![dict exists $old $name] || [dict get $old $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

proc eco_report_changes {before} {
  set changes [eco_changed_insts $before]
  utl::report [format "Instances added %d, resized %d, moved %d, removed %d" \
    [llength [dict get $changes added]] [llength [dict get $changes resized]] \
    [llength [dict get $changes moved]] [llength [dict get $changes removed]]]
  return $changes
}

# The frozen design's instance count and the touched instances, from a list
# that eco_touch_budget wrote
proc eco_read_touched {file} {
  set stream  [open $file]
  set base    [lindex [gets $stream] 1]
  set touched [dict create]
  while {[gets $stream line] >= 0} {
    dict set touched $line 1
  }
  close $stream
  return [list $base $touched]
}

# Instances touched by this round and the earlier ones, against a share of
# the frozen design's instance count. The earlier rounds' list, if any, is
# read from previous, whose first line holds that count, and the updated list
# is written to file.
proc eco_touch_budget {before changes previous file share} {
  set base    [dict size [dict get $before insts]]
  set touched [dict create]
  if {$previous ne ""} {
    lassign [eco_read_touched $previous] base touched
  }
  foreach kind {added resized moved removed} {
    foreach name [dict get $changes $kind] {
      dict set touched $name 1
    }
  }

  set stream [open $file w]
  puts $stream "instances $base"
  foreach name [lsort [dict keys $touched]] {
    puts $stream $name
  }
  close $stream

  set percent [expr {100.0 * [dict size $touched] / $base}]
  utl::report [format "Instances touched in all rounds: %d of %d, %.2f%%" [dict size $touched] $base $percent]
  if {$percent > $share} {
    error [format "eco: %.2f%% of the instances touched, above %.1f%%" $percent $share]
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Every cell that is where and what it was in the snapshot is locked, so that
# the placer moves only new and resized cells. Their earlier status returns
# afterwards. New and resized cells keep a site clear on each side: placed
# against a flip-flop, a new cell left its scan enable pin without an access
# point for the router (DRT-1231).
proc eco_place {before args} {
  set old     [dict get $before insts]
  set status  {}
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set entry [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $old $name] && $entry eq [dict get $old $name]} {
      lappend status $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    } elseif {![[$inst getMaster] isBlock]} {
      lappend changed [sta::find_instance $name]
    }
  }
  if {[llength $changed] > 0} {
    set_placement_padding -instances $changed -left 1 -right 1
  }

  set failed [catch {detailed_placement {*}$args} message]
  foreach {inst placement} $status {
    $inst setPlacementStatus $placement
  }
  if {$failed} {
    error $message
  }
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Detailed routing with the flow's own arguments
proc eco_route_args {} {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set arguments $::env(DETAILED_ROUTE_ARGS)
  }
  return [concat $arguments -verbose 1]
}

proc eco_destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Signal nets that join a pin of one of the given names on any instance
proc eco_nets_on_terms {terms} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term $terms {
      set iterm [$inst findITerm $term]
      if {$iterm eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set names [$net getName] 1
      }
    }
  }
  return [dict keys $names]
}

# Every net gets new guides from a whole global route, changed nets lose
# their wires and every other net gets its wire back, or with reroute "all"
# every net is routed again. The nets on pins named in terms are routed again
# with the changed nets. Incremental global routing during the repair stopped
# on the block with GRT-0703 (a pin with no segment of its route).
proc eco_route {before wires drc_report {reroute changed} {terms {}}} {
  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
  }
  global_route

  set block   [ord::get_db_block]
  set changed [dict create]
  foreach name [eco_changed_nets $before] {
    dict set changed $name 1
  }
  dict for {name wire} $wires {
    set net [$block findNet $name]
    if {$reroute ne "all" && $net ne "NULL" && ![dict exists $changed $name]} {
      $wire attach $net
    } else {
      odb::dbWire_destroy $wire
    }
  }
  set count [eco_destroy_wires [dict keys $changed]]
  utl::report "Nets changed: [dict size $changed], wires detached: [dict size $wires], other wires removed: $count"
  if {[llength $terms] > 0} {
    set count [eco_destroy_wires [eco_nets_on_terms $terms]]
    utl::report "Wires removed from nets on pins [join $terms {, }]: $count"
  }

  file delete $drc_report
  set arguments  [concat -output_drc $drc_report [eco_route_args]]
  set violations [eco_detailed_route $arguments]

  # Rerouted nets can break the antenna rules again
  set antennas [check_antennas]
  for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
    repair_antennas
    set violations [eco_detailed_route $arguments]
    set antennas   [check_antennas]
  }
  utl::report "Detailed route violations: $violations, antenna violations: $antennas"
  return $violations
}

# The router stops on a pin without an access point (DRT-1231) where a kept
# wire leads a router tile to a pin whose access points all lie in the next
# tile. The wires of the nets on the failing pins are removed and the route
# is repeated, six times at most; with only the changed nets to route, a
# repeat costs the pin access and the part of the route before the stop.
# After that every signal wire goes and all nets are routed again from their
# guides. Rerouting the 16,389 nets on every scan input pin after one stop on
# a single one left 60,631 violations (run 16). Returns the violations left.
proc eco_detailed_route {arguments} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$arguments} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {![string match *DRT-1231* "$message $log"]} {
      error $message
    }
    if {$attempt > 7} {
      error "eco: detailed route stopped on a pin without access point after rerouting every net: $message"
    }

    set pins  [lsort -unique [regexp -all -inline {[^ ]+(?= does not have access point)} "$message $log"]]
    set names {}
    if {$attempt <= 6} {
      foreach pin $pins {
        set split [string last / $pin]
        set inst  [string range $pin 0 [expr {$split - 1}]]
        set term  [string range $pin [expr {$split + 1}] end]
        set found [$block findInst $inst]
        if {$found eq "NULL"} {
          set found [$block findInst [string map {\\ {}} $inst]]
        }
        if {$found eq "NULL"} {
          continue
        }
        set iterm [$found findITerm $term]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend names [[$iterm getNet] getName]
        }
      }
    }
    if {[llength $names] > 0} {
      utl::warn FLW 903 "Detailed route stopped on a pin without access ([join $pins {, }]): rerouting its [llength $names] nets"
    } else {
      foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          lappend names [$net getName]
        }
      }
      utl::warn FLW 902 "Detailed route stopped on a pin without access: rerouting all [llength $names] signal nets"
    }
    eco_destroy_wires $names
  }
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if {[llength $counts] == 0} {
    error "eco: no violation count from detailed route"
  }
  return [lindex $counts end]
}

# ----------------------------------------------------------------------------
# Fill and output
# ----------------------------------------------------------------------------

proc eco_fill {} {
  filler_placement $::env(FILL_CELLS)
  check_placement
}

proc eco_write {odb} {
  global_connect
  write_db $odb
}
