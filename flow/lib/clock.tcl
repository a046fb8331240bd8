# ============================================================================
# clock.tcl
# Macro clock pins and root delay of the clock trees
# ============================================================================

# Clock pins of the macros, taken off their nets. The tree builder would
# otherwise give the macros a tree of their own, clocked far from the
# registers that they talk to. Returns {instance pin net} for each pin.
proc clock_detach_macro_pins {masters pins} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend detached [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  utl::report "Macro clock pins detached: [llength $detached]"
  return $detached
}

# Buffers of the tree below a net, through buffers only, that drive register
# clock pins. The tree builder's dummy loads have no output net.
proc clock_leaf_buffers {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      lappend queue $out
      foreach load [$out getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match *DF* [[[$load getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

# Each macro clock pin gets a buffer of its own, driven from the same net as
# the nearest leaf buffer and placed beside that leaf buffer, so that the
# macro sees the registers' insertion delay. Placed at the macro pin, the
# buffer hung a long wire on a level-6 net and clocked a data macro 150 ps
# after its registers (run 13).
proc clock_attach_macro_pins {detached} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry inst_name pin net_name
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set box   [$iterm getBBox]
    set x     [expr {([$box xMin] + [$box xMax]) / 2}]
    set y     [expr {([$box yMin] + [$box yMax]) / 2}]

    set nearest ""
    set best 0
    foreach leaf [clock_leaf_buffers [$block findNet $net_name]] {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    if {$nearest eq ""} {
      error "clock: no leaf buffer under $net_name for $inst_name/$pin"
    }

    set name   "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} $inst_name _]_$pin"
    set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation {*}[$nearest getLocation]
    $buffer setPlacementStatus PLACED
  }
  utl::report "Macro clock pins attached: [llength $detached]"
}

# A macro clocked more than limit after the registers' mean has its buffer
# moved one tree level up, beside the driver of its input net, round by
# round. The long wire from the buffer to a far macro pin made a data macro
# 146 ps late and left its inputs 126 ps short of hold at FF (run 13).
proc clock_balance_macro_pins {clock limit} {
  set block [ord::get_db_block]
  set mean  [clock_mean_arrival $clock]
  for {set round 1} {$round <= 4} {incr round} {
    set moved 0
    set worst 0.0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_macro_* [$inst getName]]} {
        continue
      }
      set arrival -1e9
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
          set time [get_property [sta::find_pin [$load getName]] arrival_max_rise]
          if {$time ne "" && $time ne "INF"} {
            set arrival [expr {max($arrival, $time)}]
          }
        }
      }
      set worst [expr {max($worst, $arrival - $mean)}]
      if {$arrival - $mean <= $limit} {
        continue
      }
      set driver ""
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver findITerm A] getNet] eq "NULL"} {
        continue
      }
      set input [$inst findITerm A]
      $input disconnect
      $input connect [[$driver findITerm A] getNet]
      $inst setLocation {*}[$driver getLocation]
      incr moved
    }
    utl::report [format "Clock %s round %d: macro clock pins up to %.1f ps after the mean %.1f ps, %d buffers moved up" \
      $clock $round $worst $mean $moved]
    if {$moved == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

# The stage first reads the flow's written SDC, which does not load the
# sign-off helper that measures clock arrivals
proc clock_load_helper {} {
  if {[info commands ::mean_clock_arrival] eq ""} {
    source /opt/signoff/sdc.tcl
  }
}

# Mean arrival of a clock at its registers at the slow corner, as the port
# budgets of the SDC take it (macro clock pins left out)
proc clock_mean_arrival {clock} {
  clock_load_helper
  return [mean_clock_arrival $clock slow]
}

# The AXI4-Lite clock comes from the same source as the core clock and its
# tree is a tenth of the size, so its registers would be clocked hundreds of
# picoseconds early against the core registers that they talk to. Buffers
# go in at the root of the smaller tree until its mean arrival meets the
# larger one's. Both means are taken over flip-flops only, as the skew check
# takes them: a mean with the macro clock pins in it overshot by 17 ps.
proc clock_match_latency {clock reference master} {
  set block  [ord::get_db_block]
  set bterm  [$block findBTerm [get_property [lindex [get_property [get_clocks $clock] sources] 0] full_name]]
  set master [[ord::get_db] findMaster $master]
  lassign [$bterm getFirstPinLocation] ok x y
  set target [clock_mean_arrival $reference]
  set step   0.0
  set count  0
  while {[set gap [expr {$target - [clock_mean_arrival $clock]}]] > $step / 2} {
    set before [clock_mean_arrival $clock]
    set root   [$bterm getNet]
    set name   "clkbuf_match_${clock}_$count"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    foreach iterm [$root getITerms] {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x [expr {$y + 2000}]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set step [expr {[clock_mean_arrival $clock] - $before}]
    incr count
  }
  utl::report [format "Clock %s: %d buffers at the root, mean arrival %.1f ps against %.1f ps for %s" \
    $clock $count [clock_mean_arrival $clock] $target $reference]
}

# The clock gate or port above a clock net, through buffers and inverters.
# A register may move only to a leaf net under the same gate: moved under
# another gate, u_fill.burst_done lost its function (equivalence, run 13).
proc clock_gate_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return port
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|CKINV|INV|HB)} $master]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  error "clock: no clock gate or port above [$net getName]"
}

# Registers that the tree builder hung straight on a net that also drives
# tree buffers move to the nearest leaf net under the same clock gate. One
# such register sat at the far end of a 105 um branch of a level-6 net and
# read 126 ps of clock slew at TT against 60 ps (run 13). Runs before any
# buffer of this flow's own joins the tree. Returns the number moved.
proc clock_rehang_trunk_registers {} {
  set block  [ord::get_db_block]
  set leaves {}
  set hung   {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver    ""
    set buffers   0
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[regexp {^(BUF|CKINV|INV|ICG|HB)} [[$inst getMaster] getName]]} {
        # A tree buffer drives loads; the tree builder's dummy loads do not
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [[$out getNet] getITerms]] > 1} {
            incr buffers
          }
        }
      } elseif {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $registers] == 0} {
      continue
    }
    if {$buffers > 0} {
      lappend hung {*}$registers
    } else {
      lassign [$driver getLocation] x y
      lappend leaves [list $net $x $y [clock_gate_root $net]]
    }
  }
  set moved 0
  foreach iterm $hung {
    set gate [clock_gate_root [$iterm getNet]]
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    set best 0
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y leaf_gate
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$leaf_gate eq $gate && ($nearest eq "" || $distance < $best)} {
        set nearest $net
        set best $distance
      }
    }
    if {$nearest eq ""} {
      utl::warn FLW 1 "clock: no leaf net under [clock_gate_root [$iterm getNet]] for [[$iterm getInst] getName]"
      continue
    }
    utl::report [format "Clock pin of %s moved from trunk net %s to leaf net %s, %.1f um away" \
      [[$iterm getInst] getName] [[$iterm getNet] getName] [$nearest getName] \
      [expr {double($best) / [$block getDbUnitsPerMicron]}]]
    $iterm disconnect
    $iterm connect $nearest
    incr moved
  }
  utl::report "Registers on trunk nets: [llength $hung], moved to leaf nets: $moved"
  return $moved
}

# Leaf nets of a clock, each with its driver's place, the mean arrival of
# its registers in ps, a count of registers moved onto it and its clock gate
proc clock_leaf_nets {pins} {
  set block    [ord::get_db_block]
  set arrivals [dict create]
  dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend arrivals [$net getName] [expr {[dict get $corners slow] * 1e12}]
  }
  set leaves [dict create]
  dict for {net_name times} $arrivals {
    foreach iterm [[$block findNet $net_name] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        lassign [$driver getLocation] x y
        dict set leaves $net_name [list $x $y [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] 0 \
          [clock_gate_root [$block findNet $net_name]]]
      }
    }
  }
  return $leaves
}

# Each register clock pin of the list {iterm arrival} moves to the earliest
# leaf net within radius that is at least 10 ps earlier than the pin and no
# earlier than target. A leaf net takes at most four moved pins. Returns the
# number moved.
proc clock_move_to_earlier_leaves {moving leaves target radius} {
  set block [ord::get_db_block]
  set reach [expr {$radius * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach entry $moving {
    lassign $entry iterm time
    lassign [[$iterm getInst] getLocation] x y
    set gate [clock_gate_root [$iterm getNet]]
    set best ""
    set best_time [expr {$time - 10.0}]
    dict for {net_name leaf} $leaves {
      lassign $leaf leaf_x leaf_y leaf_time added leaf_gate
      if {$added < 4 && $leaf_gate eq $gate && abs($leaf_x - $x) + abs($leaf_y - $y) <= $reach
          && $leaf_time < $best_time && $leaf_time >= $target} {
        set best $net_name
        set best_time $leaf_time
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect [$block findNet $best]
      dict set leaves $best [lreplace [dict get $leaves $best] 3 3 [expr {[lindex [dict get $leaves $best] 3] + 1}]]
      incr moved
    }
  }
  return $moved
}

# Registers whose outputs start long paths and whose inputs have slack to
# spare launch up to offset before the mean arrival
proc clock_advance_registers {clock patterns offset radius} {
  clock_load_helper
  lassign [::clock_arrival::measure $clock] name pins means
  set mean   [expr {[dict get $means slow] * 1e12}]
  set moving {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    foreach pattern $patterns {
      if {[string match $pattern [[$iterm getInst] getName]]} {
        lappend moving [list $iterm [expr {[dict get $corners slow] * 1e12}]]
        break
      }
    }
  }
  set moved [clock_move_to_earlier_leaves $moving [clock_leaf_nets $pins] [expr {$mean - $offset}] $radius]
  estimate_parasitics -placement
  utl::report [format "Clock %s: %d of %d registers moved to earlier leaf nets, mean %.1f ps, earliest %.1f ps" \
    $clock $moved [llength $moving] $mean [expr {$mean - $offset}]]
  return $moved
}

# Port registers clocked more than limit after the mean arrival move to
# earlier leaf nets near them, to no earlier than limit before the mean
proc clock_advance_late_registers {clock registers limit radius} {
  clock_load_helper
  lassign [::clock_arrival::measure $clock] name pins means
  set mean   [expr {[dict get $means slow] * 1e12}]
  set moving {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set time  [expr {[dict get $corners slow] * 1e12}]
    if {[dict exists $registers [[$iterm getInst] getName]] && $time > $mean + $limit} {
      lappend moving [list $iterm $time]
    }
  }
  set moved [clock_move_to_earlier_leaves $moving [clock_leaf_nets $pins] [expr {$mean - $limit}] $radius]
  estimate_parasitics -placement
  utl::report [format "Clock %s: %d of %d late port registers moved to earlier leaf nets, mean %.1f ps" \
    $clock $moved [llength $moving] $mean]
  return $moved
}

# The net that drives the buffer of a leaf net
proc clock_parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  error "clock: no driver on [$net getName]"
}

# Port registers still clocked more than limit after the mean arrival, with
# no earlier leaf net near them under their own clock gate, get a buffer of
# their own beside them. It is fed from the net that drives a leaf buffer
# within radius, so that it stands in for that leaf buffer: the leaf's
# arrival plus the feed's delay (first taken as nothing, then as measured
# against that leaf, for up to three rounds) comes nearest the mean. The tree
# hung u_fill.burst_done on a leaf at the end of a 100 um branch, 98 ps late,
# among gated slice leaves only; fed from the nearest ungated leaf net, 73 um
# away, it was still 54 ps late (run 13). Returns the number of buffers.
proc clock_feed_late_registers {clock registers limit radius master} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set reach  [expr {$radius * [$block getDbUnitsPerMicron]}]
  set feeds  [dict create]
  for {set round 0} {$round < 3} {incr round} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean    [expr {[dict get $means slow] * 1e12}]
    set leaves  [clock_leaf_nets $pins]
    set changed 0
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set inst  [$iterm getInst]
      set time  [expr {[dict get $corners slow] * 1e12}]
      if {![dict exists $registers [$inst getName]] || $time <= $mean + $limit} {
        continue
      }
      set buffer ""
      set feed   0.0
      if {[dict exists $feeds [$inst getName]]} {
        lassign [dict get $feeds [$inst getName]] buffer reference
        set feed [expr {$time - [lindex [dict get $leaves $reference] 2]}]
      }
      lassign [$inst getLocation] x y
      set gate [clock_gate_root [$iterm getNet]]
      set best ""
      set error 0.0
      dict for {net_name leaf} $leaves {
        lassign $leaf leaf_x leaf_y leaf_time added leaf_gate
        set off [expr {abs($leaf_time + $feed - $mean)}]
        if {$leaf_gate eq $gate && ![string match clkbuf_late_* $net_name]
            && abs($leaf_x - $x) + abs($leaf_y - $y) <= $reach
            && $off < $limit && ($best eq "" || $off < $error)} {
          set best $net_name
          set error $off
        }
      }
      if {$best eq ""} {
        utl::warn FLW 2 [format "clock: %s stays %.1f ps after the mean, no leaf net within %.0f um" \
          [$inst getName] [expr {$time - $mean}] $radius]
        continue
      }
      if {$buffer eq ""} {
        set buffer_name "clkbuf_late_${clock}_[dict size $feeds]"
        set buffer [odb::dbInst_create $block $master $buffer_name]
        set output [odb::dbNet_create $block "${buffer_name}_net"]
        $output setSigType CLOCK
        [$buffer findITerm Y] connect $output
        $iterm disconnect
        $iterm connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [clock_parent_net [$block findNet $best]]
      dict set feeds [$inst getName] [list $buffer $best]
      incr changed
    }
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [expr {[dict get $means slow] * 1e12}]
  set high -1e9
  dict for {pin corners} $pins {
    if {[dict exists $registers [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      set high [expr {max($high, [dict get $corners slow] * 1e12 - $mean)}]
    }
  }
  utl::report [format "Clock %s: %d late port registers fed by buffers of their own, latest now %.1f ps after the mean" \
    $clock [dict size $feeds] $high]
  return [dict size $feeds]
}

# Port registers clocked more than limit before the mean arrival of their
# clock at the slow corner get a delay buffer in front of their clock pins,
# one for each leaf net, until none is early or three rounds have passed.
# The mean is that of every register of the clock, from which the port
# budgets count.
proc clock_delay_early_registers {clock registers limit master} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set added  0
  for {set round 0} {$round < 3} {incr round} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean  [expr {[dict get $means slow] * 1e12}]
    set early [dict create]
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set inst  [$iterm getInst]
      if {[dict exists $registers [$inst getName]] && [dict get $corners slow] * 1e12 < $mean - $limit} {
        dict lappend early [[$iterm getNet] getName] $iterm
      }
    }
    if {[dict size $early] == 0} {
      break
    }
    dict for {net_name iterms} $early {
      set name   "clkbuf_port_${clock}_$added"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "${name}_net"]
      $output setSigType CLOCK
      set x 0
      set y 0
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect [$block findNet $net_name]
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
      $buffer setPlacementStatus PLACED
      incr added
    }
    estimate_parasitics -placement
    utl::report [format "Clock %s round %d: %d leaf nets with early port registers, mean %.1f ps" \
      $clock $round [dict size $early] $mean]
  }
  lassign [clock_port_spread $clock $registers] mean low high
  utl::report [format "Clock %s: %d delay buffers, port registers %.1f to %.1f ps from the mean" \
    $clock $added $low $high]
}

# Mean arrival of a clock at the slow corner and the earliest and latest of
# the listed registers from it, in ps
proc clock_port_spread {clock registers} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [expr {[dict get $means slow] * 1e12}]
  set low  0.0
  set high 0.0
  dict for {pin corners} $pins {
    if {[dict exists $registers [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      set off  [expr {[dict get $corners slow] * 1e12 - $mean}]
      set low  [expr {min($low, $off)}]
      set high [expr {max($high, $off)}]
    }
  }
  return [list $mean $low $high]
}

# Whether an SRAM or other block lies wholly between two points, across the
# line between them in x or in y
proc clock_across_macro {x1 y1 x2 y2} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] mx1 my1 mx2 my2
    if {$mx1 >= min($x1, $x2) && $mx2 <= max($x1, $x2) && $my1 <= max($y1, $y2) && $my2 >= min($y1, $y2)} {
      return 1
    }
    if {$my1 >= min($y1, $y2) && $my2 <= max($y1, $y2) && $mx1 <= max($x1, $x2) && $mx2 >= min($x1, $x2)} {
      return 1
    }
  }
  return 0
}

# A leaf buffer whose registers lie in one channel can stand in the next:
# the tree builder puts it at its cluster's centre, and when that falls on
# an SRAM, legalization moves it out to whichever side is nearer. Its leaf
# net then crosses the SRAM, and its registers' clock pins see the slew of
# that wire (in run 28, 40 um over the SRAM pair of slice 1 and 85.6 ps at
# TT, against sign-off's 60 ps).
# Each leaf buffer, one whose loads are registers and the tree's dummy loads
# (clkload*) only, that stands further than distance um from the centre of
# its registers with a block wholly between moves to that centre, with its
# dummy loads. Nets to a clock gate, a buffer or a macro's clock pin keep the
# buffers that the tree and its repair placed to balance them. The caller
# legalizes. Returns the number moved.
proc clock_move_stray_leaf_buffers {distance} {
  set block [ord::get_db_block]
  set reach [expr {$distance * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver  ""
    set sinks   {}
    set dummies {}
    set leaf    1
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
      } elseif {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master] || [[$inst getMaster] isBlock]} {
        set leaf 0
      } else {
        lappend sinks $iterm
      }
    }
    if {!$leaf || $driver eq "" || [llength $sinks] == 0 || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    set x 0
    set y 0
    foreach iterm $sinks {
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    set box [$driver getBBox]
    set off [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$off <= $reach || ![clock_across_macro {*}[$driver getLocation] $x $y]} {
      continue
    }
    utl::report [format "Leaf buffer %s stands %.1f um from the centre of its %d loads: moved to (%.1f, %.1f) with %d dummy loads" \
      [$driver getName] [expr {$off / double([$block getDbUnitsPerMicron])}] [llength $sinks] \
      [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] [llength $dummies]]
    foreach inst [list $driver {*}$dummies] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr moved
  }
  utl::report "Leaf buffers moved to their registers: $moved"
  return $moved
}
