# ============================================================================
# count_swept_sections.tcl
# Placed copy without the section table's cells
# ============================================================================

read_db $::env(FAULT_IN)

set block [ord::get_db_block]

# Section table registers
set queue {}
foreach inst [$block getInsts] {
  if {[string match u_sections* [$inst getName]]} {
    lappend queue $inst
  }
}

# Read trees, up to the next registers or macros
set swept [dict create]
for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  if {[dict exists $swept [$inst getId]]} {
    continue
  }
  dict set swept [$inst getId] $inst
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set next [$load getInst]
      if {[$load isInputSignal] && ![[$next getMaster] isBlock] && [$next findITerm CLK] eq "NULL"} {
        lappend queue $next
      }
    }
  }
}

foreach inst [dict values $swept] {
  odb::dbInst_destroy $inst
}
puts "removed [dict size $swept] instances of the section table"

write_db $::env(FAULT_OUT)
