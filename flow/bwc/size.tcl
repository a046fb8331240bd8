# ============================================================================
# size.tcl
# Die and core sized from the scan-inserted area
# ============================================================================

source $::env(BLOCK_DIR)/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Scan-inserted area
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Frozen outline and its starting utilization
set margin    $::bwc(core_margin)
set width     $::bwc(die_width)
set height    [expr {round($width * $::bwc(aspect) * 100.0) / 100.0}]
set core_area [expr {($width - 2.0 * $margin) * ($height - 2.0 * $margin)}]

set ::env(DIE_AREA)  [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

utl::report [format "Scan-inserted cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
utl::report [format "Die %.2f x %.2f um, core area %.0f um2 at %.1f%%" \
  $width $height $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
