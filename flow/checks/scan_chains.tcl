# ============================================================================
# scan_chains.tcl
# Scan chain trace and netlist for the shift bench
# ============================================================================

source [file join [file dirname [info script]] .. lib scan.tcl]

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Chains as stitched
set stitched [dict create]
set report [open $::env(SCAN_REPORT)]
while {[gets $report line] >= 0} {
  if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)} $line -> chain clock length polarity]} {
    dict set stitched $chain [list $clock $length $polarity]
  }
}
close $report
if {[dict size $stitched] == 0} {
  error "scan: no chains in $::env(SCAN_REPORT)"
}

# Trace from each scan output back to its scan input. The walk stops at
# anything but a scan flip-flop, a buffer or an inverter, and after as many
# steps as there are instances, which only a loop would need.
set limit [llength [$block getInsts]]
set out [open $::env(SCAN_CHAINS) w]
dict for {chain entry} $stitched {
  lassign $entry clock length polarity
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops 0
  set inverters 0
  set start -1
  set stop "undriven net"
  for {set step 0} {$step < $limit} {incr step} {
    lassign [scan_net_driver $net] kind driver
    if {$kind eq "port"} {
      if {[regexp {^scan_in\[(\d+)\]$} $driver -> start]} {
        set stop ""
      } else {
        set stop "port $driver"
      }
      break
    }
    if {$kind ne "pin"} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      SDFH*   { incr flops; set pin SI }
      BUF*    { set pin A }
      INV*    { incr inverters; set pin A }
      default { set pin "" }
    }
    if {$pin eq ""} {
      set stop "[$inst getName] ($master)"
      break
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      set stop "[$inst getName]/$pin unconnected"
      break
    }
  }
  if {$stop ne ""} {
    puts "scan: chain $chain trace stops at $stop after $flops flip-flops"
  }
  puts $out [format "%d %d %d %d %d %d %d" $chain [expr {$clock eq "lite_clk"}] $length \
    [expr {$polarity eq "inverting"}] $start $flops [expr {($flops + $inverters) % 2}]]
}
close $out

# Tap, fill and decap cells have no logic view, so they leave the netlist
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(SCAN_NETLIST)
