# ============================================================================
# swap.tcl
# Threshold voltage swaps on the routed database
# ============================================================================
# The base is built in LVT, and the routed database misses the period at SS
# on the section-table read, which the global route's repair timed on
# estimated wires (runs 12 to 16, 26 to 28). A swap to SLVT keeps the
# footprint, the pins and every wire, so it is timed here on the extracted
# parasitics that sign-off reads and needs no route. The swaps stop at the
# base's SLVT share of 15%, which leaves the ECO room up to 28%.

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB_DIR)/eco.tcl

read_db $::env(SWAP_IN)

# The stages before this one load the LVT abstracts only
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef -library $lef
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set stem    [file rootname $::env(SWAP_OUT)]
set reports $::env(REPORTS_DIR)

eco_extract $::env(SWAP_IN) ${stem}_in.spef
set ::clock_tree_built 1
read_sdc $::env(SWAP_SDC)
set_propagated_clock [all_clocks]

foreach corner $::env(CORNERS) {
  set before($corner) [eco_figures $corner $reports/swap_${corner}_before.rpt]
}

# The clock network keeps its cells
set held     [eco_hold_clocks]
set snapshot [eco_snapshot]
set slow     [lindex $::env(CORNERS) 0]
eco_swap_vt $slow L SL $::env(SWAP_SLVT_PCT) $::env(SWAP_SETUP_MARGIN) 1000000 $::env(SWAP_HOLD_GUARD)
eco_release_clocks $held

set changes [eco_report_changes $snapshot]
set changed [eco_changed_nets $snapshot]
if {[llength $changed] > 0} {
  error "swap: [llength $changed] nets changed by threshold voltage swaps alone"
}
foreach kind {added moved removed} {
  if {[llength [dict get $changes $kind]] > 0} {
    error "swap: instances $kind by threshold voltage swaps alone"
  }
}

# Every wire is as it was, so the extracted parasitics still hold
foreach corner $::env(CORNERS) {
  set after($corner) [eco_figures $corner $reports/swap_${corner}_after.rpt]
}
eco_report_figures [array get before] [array get after] 0 $changes
foreach corner $::env(CORNERS) {
  report_checks -scenes $corner -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/swap_${corner}_setup.rpt
  report_checks -scenes $corner -path_delay min -format full_clock_expanded -digits 1 \
    > $reports/swap_${corner}_hold.rpt
}

write_db $::env(SWAP_OUT)
