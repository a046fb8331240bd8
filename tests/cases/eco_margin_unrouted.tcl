# ============================================================================
# eco_margin_unrouted.tcl
# Routed copy with the wires of ten signal nets removed
# ============================================================================

read_db $::env(FAULT_IN)

set stripped {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [$net getITermCount] > 1} {
    odb::dbWire_destroy [$net getWire]
    lappend stripped [$net getName]
    if {[llength $stripped] == 10} {
      break
    }
  }
}
puts "removed the wires of [llength $stripped] nets: $stripped"

write_db $::env(FAULT_OUT)
