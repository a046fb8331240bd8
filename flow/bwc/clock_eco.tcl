# ============================================================================
# clock_eco.tcl
# Clock leaf drivers and early scan port registers on the routed database
# ============================================================================
# The tree's repair (clock_repair.tcl) takes leaf buffers back to their
# registers when legalization put them across an SRAM, and keeps the port
# registers, the scan ports' included, near the mean arrival, on estimated
# wires. Sign-off judges both on extracted wires, so this stage measures
# them on the routed database and mends what is still out:
#
# - Each leaf buffer that stands further than CLOCK_ECO_DISTANCE um from the
#   centre of its registers, with an SRAM between, moves there, with the
#   dummy loads on its net.
# - Each port register, the scan ports' included, clocked more than
#   CLOCK_ECO_EARLY ps before its clock's mean arrival at SS gets a chain of
#   delay buffers in front of its clock pin, about 20 ps each at SS.
#
# - A leaf net with a register clock pin over CLOCK_ECO_SLEW ps at SS
#   gives its registers across an SRAM from its buffer to the nearest leaf
#   net of the same clock gate on their side, and its buffer moves to the
#   centre of its registers when it stands more than CLOCK_ECO_DISTANCE um
#   from it. Sign-off's limit is 60 ps at TT, where these wire-dominated
#   slews read about 5% below SS (run 30).
#
# The changed nets are routed with every other wire held. Nothing else
# changes, and with nothing to mend the database passes through as it is.

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB_DIR)/eco.tcl
source $::env(FLOW_LIB_DIR)/clock.tcl
source $::env(FLOW_LIB_DIR)/ports.tcl
source $::env(FLOW_LIB_DIR)/scan_ports.tcl
source $::env(FLOW_LIB_DIR)/held_route.tcl

read_db $::env(CLOCK_ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set stem     [file rootname $::env(CLOCK_ECO_OUT)]
set reports  $::env(REPORTS_DIR)
set early    $::env(CLOCK_ECO_EARLY)
set step_ps  20.0
set delay    BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Timing as routed
# ----------------------------------------------------------------------------

# Worst slew at a register or clock gate clock pin over the corners, in
# ps, the SRAMs' clock pins aside
proc clock_eco_pin_slew {} {
  set high 0.0
  set where ""
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $high} {
      set high  $slew
      set where [get_full_name $pin]
    }
  }
  return [list $high $where]
}

proc clock_eco_report {label registers} {
  foreach corner $::env(CORNERS) {
    set figures [eco_figures $corner $::reports/clock_eco_${corner}_${label}.rpt]
    utl::report [format "%-6s %-5s wns %7.1f tns %9.1f hold %6.1f" $label $corner \
      [dict get $figures wns] [dict get $figures tns] [dict get $figures hold]]
  }
  utl::report [format "%-6s worst clock pin slew %5.1f ps at %s" $label {*}[clock_eco_pin_slew]]
  foreach clock {clk lite_clk} {
    utl::report [format "%-6s %-8s mean %6.1f ps, port registers %6.1f to %+6.1f ps from it" $label $clock \
      {*}[clock_port_spread $clock $registers]]
  }
}

# The constraints are read once: a port delay with a reference pin cannot
# be replaced
eco_extract $::env(CLOCK_ECO_IN) ${stem}_in.spef
set ::clock_tree_built 1
read_sdc $::env(CLOCK_ECO_SDC)
set_propagated_clock [all_clocks]
clock_load_helper
set registers [port_add_scan_registers [port_register_names]]
utl::report "Port registers, scan ports included: [dict size $registers]"
clock_eco_report before $registers

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set block    [ord::get_db_block]
set snapshot [eco_snapshot]

# Leaf nets: clock nets driven by a buffer whose loads are registers and
# the tree's dummy loads only. Returns {driver sinks dummies}, or nothing
# for any other net.
proc clock_eco_leaf {net} {
  set driver  ""
  set sinks   {}
  set dummies {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      return {}
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] == 0 || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    return {}
  }
  return [list $driver $sinks $dummies]
}

proc clock_eco_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc clock_eco_on_macro {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# Worst slew over the corners at the register clock pins of each net, in ps
proc clock_eco_net_slews {} {
  set slews [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set name [[$iterm getNet] getName]
    set slew [get_property $pin slew_max]
    if {![dict exists $slews $name] || $slew > [dict get $slews $name]} {
      dict set slews $name $slew
    }
  }
  return $slews
}

# A leaf net whose registers lie on both sides of an SRAM crosses it from
# its buffer to the far ones. Each register across an SRAM from the buffer
# of a leaf net with a clock pin over the slew limit moves to the nearest
# leaf net under the same clock gate whose buffer stands on its side within
# radius um, at most four registers to a net. Returns the number moved.
proc clock_eco_rehang_across_macro {slews limit radius} {
  set block [ord::get_db_block]
  set reach [expr {$radius * [$block getDbUnitsPerMicron]}]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [clock_eco_leaf $net]] > 0} {
      lassign [[lindex [clock_eco_leaf $net] 0] getLocation] x y
      lappend leaves [list $net $x $y [clock_gate_root $net]]
    }
  }
  set added [dict create]
  set moved 0
  dict for {name slew} $slews {
    if {$slew <= $limit} {
      continue
    }
    set net  [$block findNet $name]
    set leaf [clock_eco_leaf $net]
    if {[llength $leaf] == 0} {
      continue
    }
    lassign $leaf driver sinks dummies
    lassign [$driver getLocation] dx dy
    set gate [clock_gate_root $net]
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      if {![clock_across_macro $dx $dy $x $y]} {
        continue
      }
      set best ""
      set best_off $reach
      foreach entry $leaves {
        lassign $entry other ox oy other_gate
        set off [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$other ne $net && $other_gate eq $gate && $off <= $best_off
            && (![dict exists $added [$other getName]] || [dict get $added [$other getName]] < 4)
            && ![clock_across_macro $ox $oy $x $y]} {
          set best $other
          set best_off $off
        }
      }
      if {$best eq ""} {
        utl::warn FLW 3 [format "clock: %s stays across an SRAM from its leaf buffer, no leaf net within %.0f um" \
          [[$iterm getInst] getName] $radius]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      dict incr added [$best getName]
      utl::report [format "Register %s (%.1f ps) moved from %s across an SRAM to %s, %.1f um away" \
        [[$iterm getInst] getName] $slew $name [$best getName] [expr {$best_off / double([$block getDbUnitsPerMicron])}]]
      incr moved
    }
  }
  utl::report "Registers moved to a leaf net on their side of an SRAM: $moved"
  return $moved
}

# A leaf buffer that legalization put at one end of a long row of its
# registers drives them all from there. Each leaf buffer of a net with a
# clock pin over the slew limit that stands more than distance um from the
# centre of its registers moves there with its dummy loads, unless the
# centre lies on a macro. Returns the number moved.
proc clock_eco_centre_slow_leaves {slews limit distance} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set moved 0
  dict for {name slew} $slews {
    if {$slew <= $limit} {
      continue
    }
    set leaf [clock_eco_leaf [$block findNet $name]]
    if {[llength $leaf] == 0} {
      continue
    }
    lassign $leaf driver sinks dummies
    lassign [clock_eco_centre $sinks] x y
    set box [$driver getBBox]
    set off [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$off <= $distance * $dbu || [clock_eco_on_macro $x $y]} {
      continue
    }
    utl::report [format "Leaf buffer %s (%.1f ps) stands %.1f um from the centre of its %d loads: moved to (%.1f, %.1f)" \
      [$driver getName] $slew [expr {$off / double($dbu)}] [llength $sinks] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    foreach inst [list $driver {*}$dummies] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr moved
  }
  utl::report "Leaf buffers of slow nets moved to their registers: $moved"
  return $moved
}

set slews [clock_eco_net_slews]
set moved [clock_move_stray_leaf_buffers $::env(CLOCK_ECO_DISTANCE)]
incr moved [clock_eco_rehang_across_macro $slews $::env(CLOCK_ECO_SLEW) 30.0]
incr moved [clock_eco_centre_slow_leaves $slews $::env(CLOCK_ECO_SLEW) $::env(CLOCK_ECO_DISTANCE)]

# Early port registers
set master [[ord::get_db] findMaster $delay]
set added  0
foreach clock {clk lite_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [expr {[dict get $means slow] * 1e12}]
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [$iterm getInst]
    set time  [expr {[dict get $corners slow] * 1e12}]
    if {![dict exists $registers [$inst getName]] || $time >= $mean - $early} {
      continue
    }
    set count [expr {min(3, int(ceil(($mean - $early - $time) / $step_ps)))}]
    lassign [$inst getLocation] x y
    set feed [$iterm getNet]
    for {set i 0} {$i < $count} {incr i} {
      set name   "clkbuf_delay_${clock}_$added"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "${name}_net"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set feed $output
      incr added
    }
    $iterm disconnect
    $iterm connect $feed
    utl::report [format "Port register %s: %.1f ps before the mean of %s, %d delay buffers" \
      [$inst getName] [expr {$mean - $time}] $clock $count]
  }
}
utl::report "Leaf buffers and registers moved: $moved, delay buffers added: $added"

# ----------------------------------------------------------------------------
# Placement and route
# ----------------------------------------------------------------------------

if {$moved + $added > 0} {
  eco_place $snapshot
  eco_report_changes $snapshot
  set changed [eco_changed_nets $snapshot]
  utl::report "Nets to route: [llength $changed]"
  eco2_route $changed
  # The flow's fill step follows
  remove_fillers
  write_db ${stem}_routed.odb
  eco_extract ${stem}_routed.odb ${stem}_out.spef
  clock_eco_report after $registers
  write_db $::env(CLOCK_ECO_OUT)
  file delete ${stem}_routed.odb
} else {
  write_db $::env(CLOCK_ECO_OUT)
}
