# ============================================================================
# global_place.tcl
# Scan chains, scan enable tree and port buffers after global placement
# ============================================================================

source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_LIB_DIR)/scan.tcl
source $::env(FLOW_LIB_DIR)/ports.tcl

# Scan chains by location
set enable_net [scan_stitch_chains $::bwc(scan_chains) $::bwc(sync_first) scan_en \
  $::env(REPORTS_DIR)/scan_chains.rpt]
scan_enable_tree $enable_net BUFx8_ASAP7_75t_L 24

# Scan output buffers
# A chain's last flip-flop may drive its scan output straight, so each scan
# output gets a buffer beside its pin. The net from the buffer to the pin is
# kept from timing repair, so the buffer cannot be removed again.
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set added  0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  lassign [scan_net_driver [$bterm getNet]] kind driver
  if {$kind eq "pin" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    [$bterm getNet] setDoNotTouch 1
    continue
  }
  regexp {\[(\d+)\]} [$bterm getName] -> chain
  set inst [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
  set net  [odb::dbNet_create $block scan_out_buffered_$chain]
  [$inst findITerm A] connect [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  [$inst findITerm Y] connect $net
  set pin [$bterm getBBox]
  $inst setLocation [$pin xMin] [expr {max([$pin yMin], [[$block getCoreArea] yMin])}]
  $inst setPlacementStatus PLACED
  $net setDoNotTouch 1
  incr added
}
utl::report "Scan output buffers added: $added"

# Port buffers of wgt_* join their registers in the east band, beside the pin
set group [$block findGroup east_band]
set band  [lindex [[$group getRegion] getBoundaries] 0]
set x     [expr {([$band xMin] + [$band xMax]) / 2}]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match wgt_* [$bterm getName]]} {
    continue
  }
  set y [[$bterm getBBox] yMin]
  foreach inst [port_driver_chain $bterm] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      $inst setLocation $x $y
      incr moved
    }
  }
}
utl::report "Port buffers moved into the east band: $moved"
