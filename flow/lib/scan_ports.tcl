# ============================================================================
# scan_ports.tcl
# Registers at the scan data ports
# ============================================================================

# The scan data ports are timed in every mode, since scan_en selects the
# scan path only in the flip-flops' multiplexers and each scan input pin
# keeps its setup and hold checks. Sign-off therefore holds the registers
# at scan_in and scan_out to the port registers' clock limit in func mode
# too. Adds them to a dictionary of register names, as port_register_names
# (ports.tcl, which must be sourced first) gives it.
proc port_add_scan_registers {registers} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match {scan_in*} [$bterm getName]] && ![string match {scan_out*} [$bterm getName]]} {
      continue
    }
    foreach inst [port_registers $bterm] {
      dict set registers $inst 1
    }
  }
  return $registers
}
