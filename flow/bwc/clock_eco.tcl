# ============================================================================
# clock_eco.tcl
# Clock leaf drivers and early scan port registers on the routed database
# ============================================================================
# The tree's repair (clock_repair.tcl) takes leaf buffers back to their
# registers when legalization put them across an SRAM, and keeps the port
# registers, the scan ports' included, near the mean arrival, on estimated
# wires. Sign-off judges both on extracted wires, so this stage measures
# them on the routed database and mends what is still out:
#
# - Each leaf buffer that stands further than CLOCK_ECO_DISTANCE um from the
#   centre of its registers, with an SRAM between, moves there, with the
#   dummy loads on its net.
# - Each port register, the scan ports' included, clocked more than
#   CLOCK_ECO_EARLY ps before its clock's mean arrival at SS gets a chain of
#   delay buffers in front of its clock pin, about 20 ps each at SS.
#
# The changed nets are routed with every other wire held. Nothing else
# changes, and with nothing to mend the database passes through as it is.

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB_DIR)/eco.tcl
source $::env(FLOW_LIB_DIR)/clock.tcl
source $::env(FLOW_LIB_DIR)/ports.tcl
source $::env(FLOW_LIB_DIR)/scan_ports.tcl
source $::env(FLOW_LIB_DIR)/held_route.tcl

read_db $::env(CLOCK_ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set stem     [file rootname $::env(CLOCK_ECO_OUT)]
set reports  $::env(REPORTS_DIR)
set early    $::env(CLOCK_ECO_EARLY)
set step_ps  20.0
set delay    BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Timing as routed
# ----------------------------------------------------------------------------

# Worst slew at a register or clock gate clock pin over the corners, in
# ps, the SRAMs' clock pins aside
proc clock_eco_pin_slew {} {
  set high 0.0
  set where ""
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $high} {
      set high  $slew
      set where [get_full_name $pin]
    }
  }
  return [list $high $where]
}

proc clock_eco_report {label registers} {
  foreach corner $::env(CORNERS) {
    set figures [eco_figures $corner $::reports/clock_eco_${corner}_${label}.rpt]
    utl::report [format "%-6s %-5s wns %7.1f tns %9.1f hold %6.1f" $label $corner \
      [dict get $figures wns] [dict get $figures tns] [dict get $figures hold]]
  }
  utl::report [format "%-6s worst clock pin slew %5.1f ps at %s" $label {*}[clock_eco_pin_slew]]
  foreach clock {clk lite_clk} {
    utl::report [format "%-6s %-8s mean %6.1f ps, port registers %6.1f to %+6.1f ps from it" $label $clock \
      {*}[clock_port_spread $clock $registers]]
  }
}

# The constraints are read once: a port delay with a reference pin cannot
# be replaced
eco_extract $::env(CLOCK_ECO_IN) ${stem}_in.spef
set ::clock_tree_built 1
read_sdc $::env(CLOCK_ECO_SDC)
set_propagated_clock [all_clocks]
clock_load_helper
set registers [port_add_scan_registers [port_register_names]]
utl::report "Port registers, scan ports included: [dict size $registers]"
clock_eco_report before $registers

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set block    [ord::get_db_block]
set snapshot [eco_snapshot]

set moved [clock_move_stray_leaf_buffers $::env(CLOCK_ECO_DISTANCE)]

# Early port registers
set master [[ord::get_db] findMaster $delay]
set added  0
foreach clock {clk lite_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [expr {[dict get $means slow] * 1e12}]
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [$iterm getInst]
    set time  [expr {[dict get $corners slow] * 1e12}]
    if {![dict exists $registers [$inst getName]] || $time >= $mean - $early} {
      continue
    }
    set count [expr {min(3, int(ceil(($mean - $early - $time) / $step_ps)))}]
    lassign [$inst getLocation] x y
    set feed [$iterm getNet]
    for {set i 0} {$i < $count} {incr i} {
      set name   "clkbuf_delay_${clock}_$added"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "${name}_net"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set feed $output
      incr added
    }
    $iterm disconnect
    $iterm connect $feed
    utl::report [format "Port register %s: %.1f ps before the mean of %s, %d delay buffers" \
      [$inst getName] [expr {$mean - $time}] $clock $count]
  }
}
utl::report "Leaf buffers moved: $moved, delay buffers added: $added"

# ----------------------------------------------------------------------------
# Placement and route
# ----------------------------------------------------------------------------

if {$moved + $added > 0} {
  eco_place $snapshot
  eco_report_changes $snapshot
  set changed [eco_changed_nets $snapshot]
  utl::report "Nets to route: [llength $changed]"
  eco2_route $changed
  # The flow's fill step follows
  remove_fillers
  write_db ${stem}_routed.odb
  eco_extract ${stem}_routed.odb ${stem}_out.spef
  clock_eco_report after $registers
  write_db $::env(CLOCK_ECO_OUT)
  file delete ${stem}_routed.odb
} else {
  write_db $::env(CLOCK_ECO_OUT)
}
