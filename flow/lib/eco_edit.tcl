# ============================================================================
# eco_edit.tcl
# Gate edits of a placed database: cells, taps, scan and clock
# ============================================================================

# ----------------------------------------------------------------------------
# Objects
# ----------------------------------------------------------------------------

proc eco_edit_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco edit: no instance $name"
  }
  return $inst
}

proc eco_edit_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco edit: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# Instance names as the database holds them, from a netlist written by
# Yosys: the escape goes, and bus brackets are escaped as the reader does
proc eco_edit_netlist_insts {netlist pattern} {
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*\w+\s+\\(\S+)\s+\(} $text] {
    set name [string map {[ \\[ ] \\]} $name]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  return $names
}

# The cell's centre, in database units
proc eco_edit_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_edit_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco edit: net $name exists"
  }
  return [odb::dbNet_create $block $name]
}

# A new cell with its pins joined as given ({pin net ...}). An output pin
# given as an empty net gets a new net named after the cell with _net, which
# is returned. The cell is left unplaced for eco_edit_spread.
proc eco_edit_gate {master name pins} {
  set block  [ord::get_db_block]
  set cell   [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco edit: no master $master"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco edit: instance $name exists"
  }
  set inst   [odb::dbInst_create $block $cell $name]
  set output ""
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco edit: $master has no pin $pin"
    }
    if {$net eq ""} {
      set net [eco_edit_net ${name}_net]
      set output $net
    }
    $iterm connect $net
  }
  lappend ::eco_edit_added $inst
  return $output
}

# A new gate ahead of an input pin: the pin's net goes to the gate's input
# named by from, and the gate drives the pin on a new net
proc eco_edit_insert {iterm master name from pins} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isDoNotTouch]} {
    error "eco edit: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net to cut"
  }
  $iterm disconnect
  set output [eco_edit_gate $master $name [concat [list $from $net] $pins]]
  $iterm connect $output
  return $output
}

# ----------------------------------------------------------------------------
# Taps on existing signals
# ----------------------------------------------------------------------------

# Nets that carry the signal of a net through buffers and inverters, each
# with its sense against the net ({net inverted}), the net itself first.
# Clock nets and nets kept from repair are left out.
proc eco_edit_copies {net} {
  set copies [list [list $net 0]]
  set queue  $copies
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV)x} $master -> kind]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set next [$output getNet]
      if {[$next getSigType] eq "CLOCK" || [$next isDoNotTouch]} {
        continue
      }
      set entry [list $next [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      lappend copies $entry
      lappend queue $entry
    }
  }
  return $copies
}

# Where a net starts: its driving cell, or its input port
proc eco_edit_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [eco_edit_centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "eco edit: net [$net getName] has no source"
}

# The copy of a signal in the given sense that starts nearest to a cell
proc eco_edit_tap {net inverted near} {
  lassign [eco_edit_centre $near] x y
  set best ""
  set distance 0
  foreach entry [eco_edit_copies $net] {
    lassign $entry copy sense
    if {$sense != $inverted} {
      continue
    }
    lassign [eco_edit_source $copy] copy_x copy_y
    set d [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
    if {$best eq "" || $d < $distance} {
      set best $copy
      set distance $d
    }
  }
  if {$best eq ""} {
    error "eco edit: no [expr {$inverted ? {inverted} : {true}}] copy of [$net getName]"
  }
  return $best
}

# The net past the buffers in front of an input port
proc eco_edit_port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco edit: no port $port"
  }
  return [$bterm getNet]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell moves to the mean of the cells that share a net with it,
# round by round, so that it lands beside its loads and drivers. Clock and
# scan enable nets and nets with more than fanout pins pull nothing.
proc eco_edit_spread {insts rounds fanout} {
  set core [[ord::get_db_block] getCoreArea]
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $insts {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE}} {
          continue
        }
        set others [$net getITerms]
        if {[llength $others] > $fanout} {
          continue
        }
        foreach other $others {
          set cell [$other getInst]
          if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
            continue
          }
          lassign [eco_edit_centre $cell] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
        foreach bterm [$net getBTerms] {
          lassign [eco_edit_source $net] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count == 0} {
        continue
      }
      set master [$inst getMaster]
      set x [expr {$sum_x / $count - [$master getWidth] / 2}]
      set y [expr {$sum_y / $count - [$master getHeight] / 2}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}

# A buffer tree by location on a new net, level by level, until its driver
# sees at most fanout loads. The buffers are named after the net.
proc eco_edit_buffer_tree {net master fanout} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[eco_edit_centre [$iterm getInst]]]
    }
  }
  set stem  [regsub {_net$} [$net getName] ""]
  set level 0
  set count 0
  while {[llength $loads] > $fanout} {
    set next {}
    foreach group [scan_bisect $loads $fanout] {
      set name "${stem}_buffer_${level}_$count"
      foreach item $group {
        [lindex $item 0] disconnect
      }
      set output [eco_edit_gate $master $name [list A $net Y ""]]
      foreach item $group {
        [lindex $item 0] connect $output
      }
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      set buffer [$block findInst $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr count
    }
    set loads $next
    incr level
  }
  return $count
}

# ----------------------------------------------------------------------------
# Clock and scan enable
# ----------------------------------------------------------------------------

# The clock port above a clock net and whether a clock gate lies between
proc eco_edit_clock_source {net} {
  set gated 0
  while {1} {
    lassign [scan_net_driver $net] kind driver
    if {$kind eq "port"} {
      return [list $driver $gated]
    }
    if {$kind ne "pin"} {
      return [list "" $gated]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return [list "" $gated]
    }
    set net [$iterm getNet]
  }
}

# Ungated leaf nets of the tree by name, each with its register loads, its
# clock port and the master of its buffer
proc eco_edit_leaf_loads {} {
  set leaves [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set count 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
        incr count
      }
    }
    lassign [scan_net_driver $net] kind driver
    if {$count == 0 || $kind ne "pin" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [eco_edit_clock_source $net] clock gated
    if {$clock ne "" && !$gated} {
      dict set leaves [$net getName] [list $count $clock [[[$driver getInst] getMaster] getName]]
    }
  }
  return $leaves
}

# The most register loads on a leaf net driven by each buffer master
proc eco_edit_leaf_limits {leaves} {
  set limits [dict create]
  dict for {name entry} $leaves {
    lassign $entry count clock master
    if {![dict exists $limits $master] || [dict get $limits $master] < $count} {
      dict set limits $master $count
    }
  }
  return $limits
}

# A new flip-flop's clock pin goes on the leaf net of the given register if
# that net stays within the limit of its buffer master, or else on the
# nearest leaf net of the same clock with room. leaves is updated.
proc eco_edit_clock {inst register leaves_name limits} {
  upvar $leaves_name leaves
  set block [ord::get_db_block]
  set net   [[[eco_edit_inst $register] findITerm CLK] getNet]
  if {![dict exists $leaves [$net getName]]} {
    error "eco edit: $register is not on an ungated leaf net"
  }
  lassign [dict get $leaves [$net getName]] count clock master
  if {$count >= [dict get $limits $master]} {
    lassign [eco_edit_centre $inst] x y
    set net ""
    set distance 0
    dict for {name entry} $leaves {
      lassign $entry leaf_count leaf_clock leaf_master
      if {$leaf_clock ne $clock || $leaf_count >= [dict get $limits $leaf_master]} {
        continue
      }
      set leaf [$block findNet $name]
      lassign [eco_edit_source $leaf] leaf_x leaf_y
      set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$net eq "" || $d < $distance} {
        set net $leaf
        set distance $d
      }
    }
    if {$net eq ""} {
      error "eco edit: no leaf net of $clock with room for [$inst getName]"
    }
  }
  [$inst findITerm CLK] connect $net
  dict set leaves [$net getName] [lreplace [dict get $leaves [$net getName]] 0 0 \
    [expr {[lindex [dict get $leaves [$net getName]] 0] + 1}]]
  return $net
}

# A new flip-flop's scan enable pin goes on the net of the nearest existing
# scan flip-flop's, while that net has taken fewer than limit new loads
proc eco_edit_scan_enable {inst flops added_name limit} {
  upvar $added_name added
  lassign [eco_edit_centre $inst] x y
  set best ""
  set distance 0
  foreach entry $flops {
    lassign $entry net flop_x flop_y
    if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $limit} {
      continue
    }
    set d [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $d < $distance} {
      set best $net
      set distance $d
    }
  }
  if {$best eq ""} {
    error "eco edit: no scan enable net with room for [$inst getName]"
  }
  [$inst findITerm SE] connect $best
  dict incr added [$best getName]
  return $best
}

# Scan enable nets of the scan flip-flops, by location ({net x y})
proc eco_edit_scan_enable_nets {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      lappend flops [list $net {*}[eco_edit_centre $inst]]
    }
  }
  return $flops
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The scan flip-flops of a chain from its scan input on, traced back from
# its scan output through buffers and inverters
proc eco_edit_chain {chain} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set limit [llength [$block getInsts]]
  for {set step 0} {$step < $limit} {incr step} {
    lassign [scan_net_driver $net] kind driver
    if {$kind eq "port"} {
      if {$driver ne "scan_in\[$chain\]"} {
        error "eco edit: chain $chain starts at port $driver"
      }
      return [lreverse $flops]
    }
    if {$kind ne "pin"} {
      error "eco edit: chain $chain has an undriven net [$net getName]"
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      SDFH*   { lappend flops $inst; set pin SI }
      BUF*    { set pin A }
      INV*    { set pin A }
      default { error "eco edit: chain $chain passes [$inst getName]" }
    }
    set net [[$inst findITerm $pin] getNet]
  }
  error "eco edit: chain $chain does not end"
}

# New flip-flops go into a chain ahead of its flip-flop nearest to their
# first one, in the given order: that flip-flop's scan input feeds the
# first new one, and the last new one feeds it
proc eco_edit_chain_insert {chain flops} {
  lassign [eco_edit_centre [lindex $flops 0]] x y
  set target ""
  set distance 0
  foreach inst [eco_edit_chain $chain] {
    set input [[$inst findITerm SI] getNet]
    if {[$input isDoNotTouch]} {
      continue
    }
    lassign [eco_edit_centre $inst] flop_x flop_y
    set d [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$target eq "" || $d < $distance} {
      set target $inst
      set distance $d
    }
  }
  if {$target eq ""} {
    error "eco edit: no place in chain $chain"
  }
  set scan_input [$target findITerm SI]
  set net [$scan_input getNet]
  $scan_input disconnect
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $scan_input connect $net
  return $target
}
