# ============================================================================
# clock_repair.tcl
# Macro clocks on the tree, port budgets, setup and hold repair
# ============================================================================

source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_LIB_DIR)/clock.tcl
source $::env(FLOW_LIB_DIR)/ports.tcl
source $::env(FLOW_LIB_DIR)/scan_ports.tcl

clock_rehang_trunk_registers
clock_attach_macro_pins $::bwc_macro_clocks

# Leaf buffers that legalization put on the far side of an SRAM from their
# registers go back to them, before any arrival is measured
clock_move_stray_leaf_buffers 20.0
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_balance_macro_pins clk 60.0
clock_match_latency lite_clk clk BUFx4_ASAP7_75t_L
detailed_placement

# Section-table select registers
# Their inputs have over 300 ps to spare and their outputs start the
# section-table reads, the longest paths of the block, so they are clocked
# from earlier leaf nets. The delivery's selects are port registers and stay
# within 25 ps of the mean.
clock_advance_registers clk {u_window.head_low* u_window.head_high*} 50.0 30.0
clock_advance_registers clk {u_deliver.section_read_low* u_deliver.section_read_high*} 25.0 30.0

# Port delays count from the mean register arrival once the tree is built,
# so the constraints are read again, once: a delay with a reference pin
# cannot be replaced
set ::clock_tree_built 1
read_sdc $::env(BWC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port registers, those at the scan data ports included, since sign-off
# holds scan_in and scan_out to the port registers' limit in func mode too.
# Extracted wires spread the arrivals about a third wider than the estimate,
# so early port registers are delayed to within 30 ps of the mean here.
set port_registers [port_add_scan_registers [port_register_names]]
utl::report "Port registers, scan ports included: [dict size $port_registers]"
foreach clock {clk lite_clk} {
  clock_advance_late_registers $clock $port_registers 30.0 30.0
  clock_feed_late_registers $clock $port_registers 30.0 80.0 BUFx4_ASAP7_75t_L
  clock_delay_early_registers $clock $port_registers 30.0 BUFx2_ASAP7_75t_L
}
detailed_placement

# The steps above hang registers on other leaf nets and add buffers, so the
# leaf buffers are looked at once more
if {[clock_move_stray_leaf_buffers 20.0] > 0} {
  detailed_placement
}
estimate_parasitics -placement
report_clock_skew

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
