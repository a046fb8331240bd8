# ============================================================================
# floorplan.tcl
# Macros and output register band, placed by the data flow
# ============================================================================

source $::env(BLOCK_DIR)/setup.tcl

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# Macros of one master, by instance name
proc bwc_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Data macros
# Slice m holds bits 128m+127:128m and sits in column m mod 4 (A to D, west
# to east) of row m / 4, the first row flush with the south core edge and the
# second one the macro gap above it. Columns A and C are
# mirrored so that their pins face east, B and D face west, so each channel
# serves the pins of two columns and B and C stand back to back.
set data_width  [expr {[[$db findMaster $::bwc(data_master)] getWidth] / double($dbu)}]
set data_height [expr {[[$db findMaster $::bwc(data_master)] getHeight] / double($dbu)}]
set column_d [expr {$core_right - $::bwc(east_band) - $data_width}]
set column_c [expr {$column_d - $::bwc(channel) - $data_width}]
set column_b [expr {$column_c - $data_width}]
set column_a [expr {$column_b - $::bwc(channel) - $data_width}]
set columns  [list $column_a $column_b $column_c $column_d]
set orients  {MY R0 MY R0}

set data_macros [bwc_macros $::bwc(data_master)]
if {[llength $data_macros] != 8} {
  error "floorplan: expected 8 $::bwc(data_master), found [llength $data_macros]"
}
foreach inst $data_macros {
  if {![regexp {(\d+)} [$inst getName] -> slice] || $slice > 7} {
    error "floorplan: no slice index in [$inst getName]"
  }
  place_macro -macro_name [$inst getName] \
    -location [list [lindex $columns [expr {$slice % 4}]] [expr {$core_y + ($slice / 4) * ($data_height + $::bwc(macro_gap))}]] \
    -orientation [lindex $orients [expr {$slice % 4}]]
}

# Tag and window macros
# They stand against the west face of column A with their pins facing west
# into the probe and delivery logic, stacked from the delivery tags up to the
# window, level with the request and descriptor pins.
set stack_y [expr {$core_y + 0.35 * ([$core dy] / double($dbu))}]
set tag_macros [bwc_macros $::bwc(tag_master)]
set delivery [lsearch -all -inline -glob [lmap inst $tag_macros {$inst getName}] *deliver*]
set ordered  [concat $delivery [lsearch -all -inline -not -glob [lmap inst $tag_macros {$inst getName}] *deliver*]]
lappend ordered {*}[lmap inst [bwc_macros $::bwc(window_master)] {$inst getName}]
foreach name $ordered {
  set master [[$block findInst $name] getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  place_macro -macro_name $name -location [list [expr {$column_a - $width}] $stack_y] -orientation R0
  set stack_y [expr {$stack_y + [$master getHeight] / double($dbu)}]
}

# Output registers
# The registers that drive wgt_* stay in the east band beside their pins, so
# that each slice's bits cross columns C and D once, on M6, and leave at the
# edge. The band is a fence, which global and detailed placement both honour,
# and it is dropped once the placement is legal. It ends 24 um above the
# macro rows, past the control pins, and leaves the north band whole.
source $::env(FLOW_LIB_DIR)/ports.tcl

set site   [[lindex [$block getRows] 0] getSite]
set pitch  [$site getWidth]
set band_x [expr {round(($column_d + $data_width + $::bwc(keepout)) * $dbu)}]
set band_x [expr {[$core xMin] + (($band_x - [$core xMin] + $pitch - 1) / $pitch) * $pitch}]
set band   [odb::dbRegion_create $block east_band]
$band setRegionType EXCLUSIVE
set band_top [expr {round(($core_y + 2 * $data_height + $::bwc(macro_gap) + 24.0) * $dbu)}]
odb::dbBox_create $band $band_x [$core yMin] [$core xMax] $band_top
set group  [odb::dbGroup_create $band east_band]
set count  0
foreach bterm [$block getBTerms] {
  if {[string match wgt_* [$bterm getName]] && [llength [set chain [port_driver_chain $bterm]]] > 0} {
    foreach inst $chain {
      $group addInst $inst
    }
    incr count
  }
}
utl::report "Output registers kept in the east band: $count"
