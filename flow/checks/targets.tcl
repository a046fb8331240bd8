# ============================================================================
# targets.tcl
# Instance count and threshold voltage share against targets
# ============================================================================

source [file join [file dirname [info script]] verdict.tcl]
source [file join [file dirname [info script]] cells.tcl]

# Targets
# The plan is 97,500 placed instances at L = 16, held within 10% either
# way. SLVT may be 28% of the cells, and the base revision keeps to 15% so
# that the timing ECO has room.
set planned_count 97500
set count_margin  0.10
set slvt_limit    [expr {[info exists ::env(TARGETS_SLVT_PCT)] ? $::env(TARGETS_SLVT_PCT) : 15.0}]

# Placed count
# Taps and macros count, fillers and decaps do not. The count may come from
# another database than the threshold voltages, because the clock tree and
# the repair buffers of a later stage are not part of the plan.
set count_odb   [expr {[info exists ::env(TARGETS_COUNT_ODB)] ? $::env(TARGETS_COUNT_ODB) : $::env(TARGETS_ODB)}]
set count_block [load_block $count_odb]
set instances 0
set unplaced  0
foreach inst [$count_block getInsts] {
  if {[physical_only [$inst getMaster]]} {
    continue
  }
  if {[$inst isPlaced]} {
    incr instances
  } else {
    incr unplaced
  }
}

# Threshold voltages
set block   [expr {$count_odb eq $::env(TARGETS_ODB) ? $count_block : [load_block $::env(TARGETS_ODB)]}]
lassign [threshold_voltages $block] cells slvt unknown

# Checks
puts "count from [file tail $count_odb], threshold voltages from [file tail $::env(TARGETS_ODB)]"
check [expr {$unplaced == 0}] "every counted instance is placed ($unplaced unplaced)"
set ratio [expr {double($instances) / $planned_count}]
check [expr {abs($ratio - 1.0) <= $count_margin}] \
  [format "placed instances %d against the plan's %d (%+.1f%%), limit %.0f%% either way" \
     $instances $planned_count [expr {100.0 * ($ratio - 1.0)}] [expr {100.0 * $count_margin}]]
check [expr {$cells > 0 && [llength $unknown] == 0}] \
  "every cell has a known threshold voltage ([llength $unknown] masters unknown)"
set share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 100.0}]
check [expr {$share <= $slvt_limit}] [format "SLVT share %.1f%% of %d cells, limit %.1f%%" $share $cells $slvt_limit]

verdict "targets"
