# ============================================================================
# connect.tcl
# Route of the nets changed by the snapshot edit
# ============================================================================

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB_DIR)/eco_round.tcl
source [file join [file dirname [info script]] rounds.tcl]

eco2_read $::env(ECO_IN)

set stream [open $::env(ECO2_NETS)]
set nets [split [string trim [read $stream]] "\n"]
close $stream

set violations [eco2_route $nets]
eco_write $::env(ECO_OUT)

# ----------------------------------------------------------------------------
# Timing as routed
# ----------------------------------------------------------------------------

# Port delays count from the mean register arrival, so the constraints are
# read once the parasitics are there and with the tree marked as built
eco_extract $::env(ECO_OUT) [file rootname $::env(ECO_OUT)].spef
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set figures [eco2_figures routed]
foreach corner $::env(CORNERS) {
  utl::report [format "Routed edit, %s: WNS %.1f, TNS %.1f, hold %.1f, slew %d, cap %d" $corner \
    {*}[dict values [dict get $figures $corner]]]
}
utl::report "Route violations: $violations"
