# ============================================================================
# round_2.tcl
# Timing ECO round 2: Vt swaps, then buffering
# ============================================================================

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB_DIR)/eco_round.tcl

set before [eco_round_open round_2]

# ----------------------------------------------------------------------------
# Vt swaps and buffering
# ----------------------------------------------------------------------------

lassign [eco_round_edits] held snapshot wires

# Swaps to SLVT first, which keep the footprint, then sizing and buffers on
# what is left. The resizer is kept off SLVT, which only the swaps may add
# within the specification's 28%. Swaps keep every wire, so they reach the
# same margin as the resizer without a route, and they stop at 3% of the
# instances touched in all rounds, leaving the rest of the 4% to the
# resizer.
set vt_from [expr {[env_var_exists_and_non_empty ECO_VT_FROM] ? $::env(ECO_VT_FROM) : "L"}]
set vt_to   [expr {[env_var_exists_and_non_empty ECO_VT_TO] ? $::env(ECO_VT_TO) : "SL"}]

lassign [eco_read_touched $::env(ECO_TOUCHED)] instances touched
set most [expr {int(0.03 * $instances) - [dict size $touched]}]
eco_swap_vt slow $vt_from $vt_to 28.0 $::env(ECO_SETUP_MARGIN) $most
set_dont_use [get_lib_cells */*_ASAP7_75t_$vt_to]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,buffer -skip_pin_swap \
  -skip_gate_cloning -verbose

# Hold only where the round broke it. The flow's 15 ps margin would buffer
# thousands of met endpoints of the base, each a net to route again.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

set changes [eco_report_changes $snapshot]
eco_round_budget $snapshot $changes

# SLVT share of the cells
set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_$vt_to [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
utl::report [format "SLVT cells %d of %d, %.1f%%" $slvt $cells $share]
if {$share > 28.0} {
  error [format "eco: SLVT share %.1f%% above 28%%" $share]
}

eco_round_close round_2 $before $snapshot $wires $held $changes
