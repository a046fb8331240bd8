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

# Parasitics
# A routed database is extracted, as at sign-off. Before routing, the wires
# are estimated from the placement.
set routed   0
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  } else {
    lappend unrouted [$net getName]
  }
}

if {$routed > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  close [file tempfile spef port_skew.spef]
  try {
    write_spef $spef
    # ASAP7 has one rule set, so the slow and fast corners read the same SPEF
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } finally {
    file delete $spef
  }
  puts "parasitics: extracted, $routed nets routed, [llength $unrouted] loaded nets without wires"
  if {[llength $unrouted] > 0} {
    puts "nets without wires: [lrange $unrouted 0 4]"
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics: estimated from the placement, no net routed"
}

# The tree is frozen for the ECO, so the base keeps port registers within 5%
# of the ECO period of the mean arrival
set limit_ps     [expr {$::env(SKEW_LIMIT_PS)}]
set insertion_ps [expr {$::env(SKEW_INSERTION_PS)}]

# Registers at the ports, the scan data ports included, since sign-off
# holds them to the same limit in func mode; scan_en and the clock ports
# aside
source [file join [file dirname [info script]] .. lib ports.tcl]
source [file join [file dirname [info script]] .. lib scan_ports.tcl]
set registers [port_add_scan_registers [port_register_names]]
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
      puts [format "%-9s %-5s port register off by %.1f ps over %.1f ps" $clock $corner $worst $limit_ps]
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
