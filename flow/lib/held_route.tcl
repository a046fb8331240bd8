# ============================================================================
# held_route.tcl
# Route of the changed nets with the other wires held
# ============================================================================

if {[info procs eco_route_args] eq ""} {
  source $::env(FLOW_LIB_DIR)/eco.tcl
}

# Decoder and iterators are made once: deleting them by hand freed them
# twice in this build
set eco2_decoder [odb::dbWireDecoder]
set eco2_paths   [odb::dbWirePathItr]
set eco2_path    [odb::dbWirePath]
set eco2_shape   [odb::dbWirePathShape]

# ----------------------------------------------------------------------------
# Wire shapes
# ----------------------------------------------------------------------------

# The patch rectangles of a wire, each relative to the point before it. The
# path iterator leaves them out, and the decoder cannot return their offsets
# to Tcl, so the offsets are read from the wire's own entries in the order
# in which the decoder meets the rectangles.
proc eco2_wire_patches {wire} {
  set offsets {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  if {[llength $offsets] == 0} {
    return {}
  }

  set patches {}
  set decoder $::eco2_decoder
  $decoder begin $wire
  set layer ""
  set point {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set layer [expr {$layer eq [$via getTopLayer] ? [$via getBottomLayer] : [$via getTopLayer]}]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lassign $point x y
      lassign [lindex $offsets [llength $patches]] x1 y1 x2 y2
      lappend patches [list rect $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  if {[llength $patches] != [llength $offsets]} {
    error "eco2: [llength $offsets] patch rectangles in the wire of [[$wire getNet] getName], [llength $patches] decoded"
  }
  return $patches
}

# The metal of a routed wire as {rect layer x1 y1 x2 y2} for segments, with
# their extensions, and patches, and {via via x y x1 y1 x2 y2} for vias
proc eco2_wire_shapes {wire} {
  set shapes {}
  set paths $::eco2_paths
  set path  $::eco2_path
  set shape $::eco2_shape
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        lappend shapes [list via $via {*}[$box getViaXY] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend shapes [list rect [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [concat $shapes [eco2_wire_patches $wire]]
}

# A routed wire that ends or drops a via on one of its own pins exactly on a
# gcell line. Route boxes are whole gcells and hold their edges, so the box
# beyond the line rebuilds that pin from the wire end alone, and stops with
# DRT-1231 when all of the pin's access points lie on the near side. Such an
# end on the scan input of g_slice[3].u_slice.g_buffer[1].row_data[78], on
# the west edge of the boxes of the third iteration, stopped the routes of
# runs 16 and 17.
proc eco2_line_contact {net lines_x lines_y} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set decoder $::eco2_decoder
  $decoder begin [$net getWire]
  set point {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    set contact {}
    if {$opcode == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y ext
      set point [list $x $y]
      if {$ext == 0} {
        set contact $point
      }
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set contact $point
    }
    if {[llength $contact] == 0} {
      continue
    }
    lassign $contact x y
    if {![dict exists $lines_x $x] && ![dict exists $lines_y $y]} {
      continue
    }
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        return 1
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Cells the edit placed
# ----------------------------------------------------------------------------

# Bin size of the footprint lookup, in database units
set eco2_bin 2000

# Placed cells whose every signal pin is on a changed net, which the edit
# added or rewired, each grown by a margin. A held wire over such a cell
# would short its pins for good, since the router cannot move it. Returns a
# dictionary from bin to boxes.
proc eco2_footprints {changed margin} {
  set bins  [dict create]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set pins 0
    set edited 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      incr pins
      if {![dict exists $changed [$net getName]]} {
        set edited 0
        break
      }
    }
    if {$pins == 0 || !$edited} {
      continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    for {set i [expr {$x1 / $::eco2_bin}]} {$i <= $x2 / $::eco2_bin} {incr i} {
      for {set j [expr {$y1 / $::eco2_bin}]} {$j <= $y2 / $::eco2_bin} {incr j} {
        dict lappend bins "$i,$j" [list $x1 $y1 $x2 $y2]
      }
    }
    incr count
  }
  utl::report "Cells placed or rewired by the edit: $count"
  return $bins
}

proc eco2_over_footprint {bins x1 y1 x2 y2} {
  for {set i [expr {$x1 / $::eco2_bin}]} {$i <= $x2 / $::eco2_bin} {incr i} {
    for {set j [expr {$y1 / $::eco2_bin}]} {$j <= $y2 / $::eco2_bin} {incr j} {
      if {![dict exists $bins "$i,$j"]} {
        continue
      }
      foreach box [dict get $bins "$i,$j"] {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

# Every routed signal net outside the list becomes a special net with the
# same metal as special wiring, and its own wire is detached. Nets with
# metal on M1 to M3 over or beside an edited cell, where the cells' pins
# and their way out are, stay routed nets, so that the router can move
# them, and lose their wire if it meets a pin on a gcell line. The guides
# of held nets go, since the router stops on guides of a net that it does
# not route (DRT-0218). Returns the detached wires by net, for
# eco2_release.
proc eco2_hold {changed footprints} {
  set start   [clock milliseconds]
  set grid    [[ord::get_db_block] getGCellGrid]
  set lines_x [dict create]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  set lines_y [dict create]
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set held     [dict create]
  set rerouted {}
  set free     0
  set shapes   0
  set open     {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $changed $name]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open $name
      }
      continue
    }

    set metal [eco2_wire_shapes $wire]
    set over 0
    foreach item $metal {
      if {[lindex $item 0] eq "via"} {
        lassign $item kind via x y x1 y1 x2 y2
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        lassign $item kind layer x1 y1 x2 y2
        set level [$layer getRoutingLevel]
      }
      if {$level <= 3 && [eco2_over_footprint $footprints $x1 $y1 $x2 $y2]} {
        set over 1
        break
      }
    }
    if {$over} {
      if {[eco2_line_contact $net $lines_x $lines_y]} {
        odb::dbWire_destroy $wire
        lappend rerouted $name
      } else {
        incr free
      }
      continue
    }

    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $metal {
      if {[lindex $item 0] eq "via"} {
        lassign $item kind via x y
        odb::dbSBox_create $swire $via $x $y COREWIRE
      } else {
        odb::dbSBox_create $swire {*}[lrange $item 1 end] COREWIRE
      }
    }
    incr shapes [llength $metal]
    $wire detach
    $net clearGuides
    $net setSpecial
    dict set held $name $wire
  }
  if {[llength $open] > 0} {
    eco2_release $held
    error "eco2: [llength $open] unrouted nets are not in the list, such as [lrange $open 0 4]"
  }
  utl::report [format "Nets held as special wiring: %d with %d shapes, left to the router over edited cells: %d, %.0f s" \
    [dict size $held] $shapes $free [expr {([clock milliseconds] - $start) / 1000.0}]]
  utl::report "Nets over edited cells routed again for a pin contact on a gcell line: [llength $rerouted] [lrange $rerouted 0 9]"
  return $held
}

proc eco2_release {held} {
  set block [ord::get_db_block]
  dict for {name wire} $held {
    set net [$block findNet $name]
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Peak resident memory of this session in GB
proc eco2_peak_memory {} {
  set stream [open /proc/self/status]
  set status [read $stream]
  close $stream
  if {![regexp {VmHWM:\s+(\d+) kB} $status -> peak]} {
    error "eco2: no VmHWM in /proc/self/status"
  }
  return [expr {$peak / 1048576.0}]
}

# Detailed route with the violations of each iteration reported. Returns
# the violations left.
proc eco2_detailed_route {arguments} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$arguments} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if {[llength $counts] == 0} {
    error "eco2: no violation count from detailed route"
  }
  set iteration 0
  foreach {line count} $counts {
    utl::report [format "Route iteration %2d: %d violations" $iteration $count]
    incr iteration
  }
  return [lindex $counts end]
}

# Routes the given signal nets of a placed database.
#
# In every route box of its second and later iterations, the detailed router
# rebuilds the pins of each routed net with metal in the box from the points
# where that metal ends on a pin, and stops with DRT-1231 when none of the
# pin's access points lies in the box. The boxes are whole gcells and hold
# their edges, and a kept wire can end on a pin exactly on a gcell line with
# all the pin's access points on the other side (eco2_line_contact). Held as
# special wiring, the untouched nets are fixed metal to the router: they are
# neither routed nor rebuilt. Only the nets with metal over an edited cell
# stay routed nets, which the router may move.
proc eco2_route {nets} {
  set start  [clock milliseconds]
  set before [eco2_peak_memory]
  set block  [ord::get_db_block]

  # Changed nets
  set changed [dict create]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco2: no net $name"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      error "eco2: $name is a supply or special net"
    }
    dict set changed $name 1
  }
  set removed [eco_destroy_wires [dict keys $changed]]
  utl::report "Changed nets: [dict size $changed], wires removed: $removed"

  # Held nets
  # The margin is 14 M2 pitches (0.5 um), so that a new cell's pins can be
  # reached and left on M2 and M3. With one pitch and M1 and M2 only, the
  # route of repair round 1 ended with 28 shorts between its new nets and
  # held wires beside the new cells, on M2 to M5.
  set margin [expr {14 * [[[ord::get_db_tech] findRoutingLayer 2] getPitch]}]
  set held [eco2_hold $changed [eco2_footprints $changed $margin]]

  # The router reads the preferred access points stored in the database and
  # then computes its own, but none for a cell whose pins are all on held
  # nets. Writing the route back then followed the stored ones and crashed
  # in dbITerm::setAccessPoint, so they are cleared first.
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }

  set failed [catch {
    if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
      source $::env(FASTROUTE_TCL)
    }
    global_route

    set arguments  [concat -output_drc $::env(REPORTS_DIR)/eco2_route_drc.rpt [eco_route_args]]
    set violations [eco2_detailed_route $arguments]

    # Antennas
    set antennas [check_antennas]
    for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
      repair_antennas
      set violations [eco2_detailed_route $arguments]
      set antennas   [check_antennas]
    }
  } message]
  eco2_release $held
  if {$failed} {
    error $message
  }

  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  utl::report [format "Route of %d changed nets: %d violations, %d antenna violations, %.0f s, peak %.2f GB (%.2f GB before)" \
    [dict size $changed] $violations $antennas $seconds [eco2_peak_memory] $before]
  if {$violations > 0 || $antennas > 0} {
    error "eco2: route left $violations violations and $antennas antenna violations"
  }
  if {![design_is_routed]} {
    error "eco2: unrouted nets after the route"
  }

  # Fill and supplies
  eco_fill
  global_connect
  return $violations
}
