# ============================================================================
# skew_late_register.tcl
# Clock tree copy with one port register clocked late
# ============================================================================

read_db $::env(FAULT_IN)

set block [ord::get_db_block]
set db    [ord::get_db]

# Port register of wgt_valid, behind any output buffers
set net [[$block findBTerm wgt_valid] getNet]
while {1} {
  set driver [$net getFirstOutput]
  set inst   [$driver getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    break
  }
  set net [[$inst findITerm A] getNet]
}

# Four buffers between its clock pin and the tree
set clock_pin [$inst findITerm CLK]
set feed      [$clock_pin getNet]
lassign [$inst getLocation] x y
set master [$db findMaster BUFx2_ASAP7_75t_L]
for {set index 0} {$index < 4} {incr index} {
  set buffer [odb::dbInst_create $block $master "fault_clock_delay_$index"]
  set output [odb::dbNet_create $block "fault_clock_delay_${index}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set feed $output
}
$clock_pin disconnect
$clock_pin connect $feed
puts "delayed the clock of [$inst getName] by four buffers"

write_db $::env(FAULT_OUT)
