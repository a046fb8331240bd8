# ============================================================================
# eco_touched.tcl
# Instances touched by the ECO and SLVT share
# ============================================================================

source [file join [file dirname [info script]] verdict.tcl]
source [file join [file dirname [info script]] cells.tcl]

# Targets
set touched_limit [expr {[info exists ::env(TOUCHED_LIMIT)] ? $::env(TOUCHED_LIMIT) : 4.0}]
set slvt_limit    28.0

# Master, place and orientation of every instance. Fill, decap and taps are
# left out, since an ECO round removes and refills them. Cells are counted
# as sign-off counts placed_cells, and macros are kept apart.
proc instances {block} {
  set cells  [dict create]
  set macros [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set entry  [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$master isBlock]} {
      dict set macros [$inst getName] $entry
    } elseif {![regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      dict set cells [$inst getName] $entry
    }
  }
  return [list $cells $macros]
}

lassign [instances [load_block $::env(TOUCHED_FROZEN_ODB)]] frozen frozen_macros
set eco_block [load_block $::env(TOUCHED_ECO_ODB)]
lassign [instances $eco_block] eco eco_macros

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

# A master of the same base name in another flavour is a threshold voltage
# swap, and any other new master a resize. A cell whose master changed
# counts once, whether or not it moved too.
set count [dict create added 0 removed 0 resized 0 swapped 0 moved 0]
dict for {name entry} $frozen {
  if {![dict exists $eco $name]} {
    dict incr count removed
    continue
  }
  set master [lindex $entry 0]
  set now    [dict get $eco $name]
  if {[lindex $now 0] ne $master} {
    if {[regexp {^(.*)_ASAP7_75t_[A-Z]+$} $master -> base] && [string match ${base}_ASAP7_75t_* [lindex $now 0]]} {
      dict incr count swapped
    } else {
      dict incr count resized
    }
  } elseif {$now ne $entry} {
    dict incr count moved
  }
}
dict for {name entry} $eco {
  if {![dict exists $frozen $name]} {
    dict incr count added
  }
}

set touched 0
dict for {kind number} $count {
  incr touched $number
}
set share [expr {[dict size $frozen] > 0 ? 100.0 * $touched / [dict size $frozen] : 100.0}]

# Macros are frozen whole
set macros {}
dict for {name entry} $frozen_macros {
  if {![dict exists $eco_macros $name] || [dict get $eco_macros $name] ne $entry} {
    lappend macros $name
  }
}
dict for {name entry} $eco_macros {
  if {![dict exists $frozen_macros $name]} {
    lappend macros $name
  }
}

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------

lassign [threshold_voltages $eco_block] cells slvt unknown
set slvt_share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 100.0}]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

puts [format "eco touched: %d of %d instances (%.2f%%), SLVT %.1f%%" $touched [dict size $frozen] $share $slvt_share]
puts [format "  added %d, removed %d, resized %d, Vt-swapped %d, moved %d" \
  [dict get $count added] [dict get $count removed] [dict get $count resized] \
  [dict get $count swapped] [dict get $count moved]]

set listed [expr {[llength $macros] > 0 ? ": [join [lrange $macros 0 4] {, }]" : ""}]
check [expr {[dict size $frozen_macros] > 0 && [llength $macros] == 0}] \
  "every macro keeps its master, place and orientation ([dict size $frozen_macros] macros, [llength $macros] changed$listed)"
check [expr {$share <= $touched_limit}] \
  [format "touched instances %.2f%% of %d, limit %.1f%%" $share [dict size $frozen] $touched_limit]
check [expr {$cells > 0 && [llength $unknown] == 0}] \
  "every cell has a known threshold voltage ([llength $unknown] masters unknown)"
check [expr {$slvt_share <= $slvt_limit}] \
  [format "SLVT share %.1f%% of %d cells, limit %.1f%%" $slvt_share $cells $slvt_limit]

verdict "eco touched"
