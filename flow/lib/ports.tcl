# ============================================================================
# ports.tcl
# Registers and cells between the ports and the logic
# ============================================================================

# Instances that drive an output port, from the port back through buffers
# and inverters to the register, which comes last. Empty when the port is
# driven by logic.
proc port_driver_chain {bterm} {
  set chain {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    lappend chain $driver
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $chain
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Registers at a port, found through the combinational cells between them
# and the port
proc port_registers {bterm} {
  set found {}
  set seen  [dict create]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$input != [$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend found [$inst getName]
      } elseif {![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
        foreach next [$inst getITerms] {
          if {($input && [$next isOutputSignal]) || (!$input && [$next isInputSignal])} {
            lappend queue [$next getNet]
          }
        }
      }
    }
  }
  return $found
}

# Names of the registers at every port, scan and clock ports aside, as the
# keys of a dictionary
proc port_register_names {} {
  set registers [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match scan_* $name] || $name in {clk lite_clk} || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach inst [port_registers $bterm] {
      dict set registers $inst 1
    }
  }
  return $registers
}
