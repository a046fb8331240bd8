# ============================================================================
# floorplan_abutting_macros.tcl
# Placed copy with one upper data macro lowered onto its neighbour
# ============================================================================

read_db $::env(FAULT_IN)

set block [ord::get_db_block]
set data {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend data $inst
  }
}

foreach upper $data {
  set box [$upper getBBox]
  foreach lower $data {
    set under [$lower getBBox]
    if {[$under xMin] == [$box xMin] && [$under yMax] < [$box yMin]} {
      lassign [$upper getLocation] x y
      $upper setPlacementStatus PLACED
      $upper setLocation $x [expr {$y - ([$box yMin] - [$under yMax])}]
      $upper setPlacementStatus FIRM
      puts "lowered [$upper getName] onto [$lower getName]"
      write_db $::env(FAULT_OUT)
      exit
    }
  }
}

error "no stacked data macros found"
