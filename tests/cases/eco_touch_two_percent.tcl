# ============================================================================
# eco_touch_two_percent.tcl
# Frozen copy with 2% of cells moved and one macro mirrored
# ============================================================================

read_db $::env(FAULT_IN)

set block [ord::get_db_block]
set site  [[[lindex [$block getRows] 0] getSite] getWidth]

# Every fiftieth cell shifted by one site: over the snapshot revision's
# limit and under that of the timing ECO, so only the lower limit catches it
set moved 0
set index 0
set macro ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {$macro eq "" && [string match fakeram_* [$master getName]]} {
      set macro $inst
    }
    continue
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    continue
  }
  incr index
  if {$index % 50 == 0} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site}] $y
    incr moved
  }
}
puts "moved $moved of $index cells"

# One data macro mirrored in place. The flow locks macros, so the lock is
# lifted for the change and set again.
set status [$macro getPlacementStatus]
set orient [expr {[$macro getOrient] eq "MY" ? "R0" : "MY"}]
puts "[$macro getName]: [$macro getOrient] to $orient"
$macro setPlacementStatus PLACED
$macro setOrient $orient
$macro setPlacementStatus $status

write_db $::env(FAULT_OUT)
