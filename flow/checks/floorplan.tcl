# ============================================================================
# floorplan.tcl
# Floorplan and scan targets held against the placed design
# ============================================================================

source $::env(BLOCK_SETUP)
source [file join [file dirname [info script]] .. lib scan.tcl]

source [file join [file dirname [info script]] verdict.tcl]

# Flow settings, read from the block's make file
set settings [dict create]
set config [open $::env(BLOCK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# ============================================================================
# Settings against the targets
# ============================================================================

check [expr {$::bwc(utilization) == 0.52}] "starting utilization set to 52% ($::bwc(utilization))"
check [expr {$::bwc(aspect) == 1.3}] "outline set to 1.3 high by 1 wide ($::bwc(aspect))"
check [expr {$::bwc(keepout) == 2.0}] "macro keep-out set to 2 um ($::bwc(keepout))"
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  check [expr {[dict get $settings $name] == 2}] "$name is 2 um ([dict get $settings $name])"
}
check [expr {$::bwc(scan_chains) == 16}] "16 scan chains set ($::bwc(scan_chains))"
check [expr {[dict get $settings MAX_ROUTING_LAYER] eq "M7"}] \
  "signal routing stops at M7 ([dict get $settings MAX_ROUTING_LAYER])"
check [regexp {^M[1-7]$} [dict get $settings MIN_ROUTING_LAYER]] \
  "signal routing starts at or above M1 ([dict get $settings MIN_ROUTING_LAYER])"
check [expr {$::bwc(top_layer) eq "M7" && $::bwc(bottom_layer) eq "M1"}] \
  "block signal layers M1 to M7 ($::bwc(bottom_layer) to $::bwc(top_layer))"

# ============================================================================
# Starting utilization, on the floorplan with scan flip-flops
# ============================================================================


proc utilization {block} {
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set used  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [expr {$used / ([$core dx] / double($dbu)) / ([$core dy] / double($dbu))}]
}

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(FLOORPLAN_ODB)
set block [[$start_db getChip] getBlock]
set start [utilization $block]
check [expr {abs($start - 0.52) <= 0.01}] [format "starting utilization %.1f%% (target 52%%)" [expr {100.0 * $start}]]

set die   [$block getDieArea]
set ratio [expr {double([$die dy]) / [$die dx]}]
check [expr {abs($ratio - 1.3) < 0.001}] [format "die %.2f x %.2f um, height over width %.4f" \
  [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}] $ratio]

# ============================================================================
# Placed design
# ============================================================================

read_db $::env(PLACED_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
puts [format "INFO  placed utilization %.1f%%, %d instances" [expr {100.0 * [utilization $block]}] \
  [llength [$block getInsts]]]

# Pin sides
set sides {west pins_west east pins_east north pins_north south pins_south}
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {side key} $sides {
    foreach pattern $::bwc($key) {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set box [$bterm getBBox]
  set placed ""
  if {[$box xMin] <= [$die xMin]} { set placed west }
  if {[$box xMax] >= [$die xMax]} { set placed east }
  if {[$box yMax] >= [$die yMax]} { set placed north }
  if {[$box yMin] <= [$die yMin]} { set placed south }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  if {$expected eq "" || $placed ne $expected || $layer < 1 || $layer > 7} {
    lappend wrong "$name ($placed, expected $expected, level $layer)"
  }
}
check [expr {[llength $wrong] == 0}] "pin sides and layers, [llength $wrong] wrong [lrange $wrong 0 4]"

# Weight bits in order along the east edge
set previous -1
set ordered 1
for {set bit 0} {$bit < 1024} {incr bit} {
  set y [[$block findBTerm "wgt_data\[$bit\]"] getBBox]
  set y [$y yMin]
  if {$y <= $previous} {
    set ordered 0
  }
  set previous $y
}
check $ordered "wgt_data bits ascend along the east edge"

# Macros
set macros {}
set data {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[[$inst getMaster] getName] eq $::bwc(data_master)} {
      lappend data $inst
    }
  }
}
check [expr {[llength $macros] == 11 && [llength $data] == 8}] \
  "11 macros, 8 of them data macros ([llength $macros], [llength $data])"

set legal 1
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set legal 0
    puts "      [$inst getName] is unfixed or outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      set legal 0
      puts "      [$inst getName] overlaps [$other getName]"
    }
  }
}
check $legal "macros fixed, inside the core, not overlapping"

# Data macro columns A to D, west to east
set columns [lsort -integer -unique [lmap inst $data {[$inst getBBox] xMin}]]
set rows    [lsort -integer -unique [lmap inst $data {[$inst getBBox] yMin}]]
check [expr {[llength $columns] == 4 && [llength $rows] == 2}] "data macros in 4 columns and 2 rows"
set orients {MY R0 MY R0}
set arrangement 1
foreach inst $data {
  set box    [$inst getBBox]
  set column [lsearch $columns [$box xMin]]
  set row    [lsearch $rows [$box yMin]]
  if {[$inst getOrient] ne [lindex $orients $column]} {
    set arrangement 0
    puts "      [$inst getName] in column [string index ABCD $column] is [$inst getOrient]"
  }
  if {$row == 0 && [$box yMin] - [$core yMin] > 0.27 * $dbu} {
    set arrangement 0
    puts "      [$inst getName] is not flush with the south core edge"
  }
  if {$row == 1} {
    set below ""
    foreach other $data {
      set o [$other getBBox]
      if {[$o xMin] == [$box xMin] && [$o yMax] <= [$box yMin]} {
        set below [expr {([$box yMin] - [$o yMax]) / double($dbu)}]
      }
    }
    if {$below eq "" || $below < $::bwc(macro_gap) - 0.001} {
      set arrangement 0
      puts "      [$inst getName] stands $below um above the macro below (at least $::bwc(macro_gap))"
    }
  }
}
check $arrangement "columns A and C mirrored (MY), B and D R0, rows $::bwc(macro_gap) um apart, flush south"

set width [[lindex $data 0] getBBox]
set width [$width getDX]
set channel_ab [expr {([lindex $columns 1] - [lindex $columns 0] - $width) / double($dbu)}]
set channel_cd [expr {([lindex $columns 3] - [lindex $columns 2] - $width) / double($dbu)}]
set minimum [expr {$::bwc(min_row) + 2 * $::bwc(keepout)}]
check [expr {$channel_ab >= $minimum && $channel_cd >= $minimum}] \
  [format "channels A-B %.1f um and C-D %.1f um (at least %.0f)" $channel_ab $channel_cd $minimum]

# Keep-outs and rows
set halo [expr {round($::bwc(keepout) * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$box xMax]
        && [$box yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$box yMax]} {
      lappend intruders [$inst getName]
    }
  }
}
check [expr {[llength $intruders] == 0}] "no cell within 2 um of a macro ([llength $intruders] [lrange $intruders 0 4])"

set narrow 0
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < $::bwc(min_row) * $dbu} {
    incr narrow
  }
}
check [expr {$narrow == 0}] "no row narrower than $::bwc(min_row) um ($narrow)"

# Every free face of a data macro has rows beyond its keep-out, so that the
# cut of narrow rows has left no band empty
proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}
set bare {}
set reach [expr {round(($::bwc(keepout) + 0.5) * $dbu)}]
foreach inst $data {
  set box [$inst getBBox]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach x [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]] {
    set covered 0
    foreach macro $macros {
      set m [$macro getBBox]
      if {[$m xMin] - $reach <= $x && $x <= [$m xMax] + $reach && [$m yMin] <= $y && $y <= [$m yMax] && $macro ne $inst} {
        set covered 1
      }
    }
    if {!$covered && ![row_at $x $y]} {
      lappend bare "[$inst getName] at x [expr {$x / double($dbu)}]"
    }
  }
}
check [expr {[llength $bare] == 0}] "rows beside every free macro face ([llength $bare] bare [lrange $bare 0 2])"

# ============================================================================
# Scan chains
# ============================================================================

# Scan successors of a net: scan inputs and scan outputs reached through
# buffers and inverters, each with the inversions on the way
proc scan_successors {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[string match INV* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

set chained [dict create]
set chain_ok 1
set lines {}
for {set chain 0} {$chain < $::bwc(scan_chains)} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    set chain_ok 0
    puts "      scan_in\[$chain\] missing"
    continue
  }
  set net [$port getNet]
  set flops {}
  set inversions 0
  set clocks {}
  set end ""
  while {$net ne "NULL"} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      puts "      chain $chain forks or stops after [llength $flops] flip-flops: $next"
      break
    }
    lassign [lindex $next 0] kind target steps
    incr inversions $steps
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {[dict exists $chained [$target getName]]} {
      puts "      [$target getName] is in two chains"
      break
    }
    dict set chained [$target getName] $chain
    lappend flops $target
    lappend clocks [scan_clock_port [$target findITerm CLK]]
    incr inversions
    set net [[$target findITerm QN] getNet]
  }
set clocks [lsort -unique $clocks]
  set last [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
  if {$end ne "scan_out\[$chain\]" || [llength $clocks] != 1 || [string match $::bwc(sync_first) $last]} {
    set chain_ok 0
    puts "      chain $chain: ends at '$end' after $last, clocks $clocks"
  }
  lappend lines [format "      chain %2d  %-9s %5d flip-flops  %s" $chain [join $clocks] [llength $flops] \
    [expr {$inversions % 2 ? "inverting" : "true"}]]
}
puts [join $lines \n]

set scan_flops 0
set unchained {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      lappend unchained [$inst getName]
    }
  }
}
check $chain_ok "16 chains from scan_in to scan_out, each in one clock domain, none ending on a first synchronizer stage"
check [expr {[llength $unchained] == 0}] \
  "every scan flip-flop in a chain ($scan_flops, [llength $unchained] left out [lrange $unchained 0 4])"

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF|^DHL|^DLL} [[$inst getMaster] getName]]} {
    incr plain
  }
}
check [expr {$plain == 0}] "no flip-flop without scan ($plain)"

set enable [scan_enable_net scan_en]
set stray 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  while {$net ne "NULL" && $net ne $enable} {
    lassign [scan_net_driver $net] kind driver
    if {$kind ne "pin" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne $enable} {
    incr stray
  }
}
check [expr {$stray == 0}] "every scan and clock gate enable driven from scan_en ($stray apart)"

# Signal wires, where routed
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach layer [lmap shape [$wire getShapes] {[$shape getTechLayer]}] {
    if {[$layer getRoutingLevel] > 7} {
      incr high
    }
  }
}
check [expr {$high == 0}] "no signal wire above M7 ($high)"

verdict "floorplan check"
