# ============================================================================
# port_skew.tcl
# Clock insertion and port register skew after the tree
# ============================================================================

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SKEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The tree is frozen for the ECO, so the base keeps port registers within 5%
# of the ECO period of the mean arrival
set limit_ps     [expr {$::env(SKEW_LIMIT_PS)}]
set insertion_ps [expr {$::env(SKEW_INSERTION_PS)}]

# Registers at the ports, scan and clock ports aside, found through the
# combinational cells between them and the port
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
utl::report "Port registers: [dict size $registers]"

set failures 0
foreach clock {clk lite_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set counted 0
  dict for {corner mean} $means {
    set low  1e9
    set high -1e9
    set worst 0.0
    set worst_pin ""
    dict for {pin corners} $pins {
      set time [expr {[dict get $corners $corner] * 1e12}]
      set low  [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
      set inst [[sta::sta_to_db_inst [$pin instance]] getName]
      if {![dict exists $registers $inst]} {
        continue
      }
      incr counted
      set off [expr {abs($time - $mean * 1e12)}]
      if {$off > $worst} {
        set worst $off
        set worst_pin [sta::get_full_name $pin]
      }
    }
    puts [format "%-9s %-5s mean %6.1f ps, registers %6.1f to %6.1f ps, port registers off by up to %5.1f ps at %s" \
      $clock $corner [expr {$mean * 1e12}] $low $high $worst $worst_pin]
    if {$counted == 0} {
      puts [format "%-9s %-5s no port register found" $clock $corner]
      incr failures
    } elseif {$worst > $limit_ps} {
      incr failures
    }
    if {$mean * 1e12 > $insertion_ps} {
      puts [format "%-9s %-5s mean insertion %.1f ps over %.1f ps" $clock $corner [expr {$mean * 1e12}] $insertion_ps]
      incr failures
    }
  }
}

if {$failures > 0} {
  puts "clock check: $failures failures"
  exit 1
}
puts "clock check: every port register within $limit_ps ps of its clock's mean arrival, insertion within $insertion_ps ps"
