# ============================================================================
# round_1.tcl
# Timing ECO round 1: sizing on the failing paths
# ============================================================================

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB_DIR)/eco_round.tcl

set before [eco_round_open round_1]

# Sizing
lassign [eco_round_edits] held snapshot wires

# SLVT comes only from the swaps of the next round, within the
# specification's 28%
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# The resizer times the nets it changes on estimated wires, which read about
# 30 ps better than the same nets rerouted and extracted (post-route repair,
# runs 13 to 15), so it aims that far beyond the period
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,sizedown \
  -skip_vt_swap -skip_crit_vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -verbose

set changes [eco_report_changes $snapshot]
eco_round_budget $snapshot $changes

eco_round_close round_1 $before $snapshot $wires $held $changes
