# ============================================================================
# round_1.tcl
# Timing ECO round 1: threshold voltage swaps on the failing paths
# ============================================================================
# A swap keeps the footprint, the pins and every wire, so this round is timed
# on the extracted parasitics of its input throughout and needs no route.
# Sizing and buffering come in round 2, on what is left, since their nets
# must be routed again: the routes of runs 16 and 17, after sizing, stopped
# on a scan input pin without an access point and did not converge.

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB_DIR)/eco_round.tcl

set before [eco_round_open round_1]

set held     [eco_hold_clocks]
set snapshot [eco_snapshot]

# LVT to SLVT on the paths below the margin at SS, within the
# specification's 28% of the cells, and stopping at 3% of the instances
# touched, which leaves the rest of the 4% to round 2
set most [expr {int(0.03 * [dict size [dict get [eco_round_cells $snapshot] insts]])}]
eco_swap_vt slow L SL 28.0 $::env(ECO_SWAP_MARGIN) $most $::env(ECO_HOLD_GUARD)
eco_release_clocks $held

set changes [eco_report_changes $snapshot]
eco_round_budget $snapshot $changes

eco_round_close_kept round_1 $before $snapshot $changes
