# ============================================================================
# placed_unbuffered_output.tcl
# Placed copy with scan_out[0] driven straight by its flip-flop
# ============================================================================

read_db $::env(FAULT_IN)

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set block [ord::get_db_block]
set bterm [$block findBTerm "scan_out\[0\]"]
set net   [$bterm getNet]
set driver [net_driver $net]
while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
  set net    [[$driver findITerm A] getNet]
  set driver [net_driver $net]
}
if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} {
  error "scan_out\[0\] is not driven by a flip-flop through buffers"
}

[$bterm getNet] setDoNotTouch 0
$bterm disconnect
$bterm connect $net
puts "scan_out\[0\] now driven by [$driver getName]"

write_db $::env(FAULT_OUT)
