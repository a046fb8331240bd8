# ============================================================================
# bwc_clocks.sdc
# Functional clocks, shared by the flow and sign-off
# ============================================================================

# The timing ECO revision sets clk_period before this file is read. Setup
# uncertainty stays at 3% of the base periods in both revisions, which is
# more than 3% of the ECO periods.
if {![info exists clk_period]} {
    set clk_period 1050.0
}
set lite_period [expr {2.0 * $clk_period}]
set clk_setup_uncertainty  31.5
set lite_setup_uncertainty 63.0

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  8.0                  [get_clocks clk]

# ----------------------------------------------------------------------------
# AXI4-Lite clock, half the core clock from the same source
# ----------------------------------------------------------------------------
create_clock -name lite_clk -period $lite_period [get_ports lite_clk]
set_clock_uncertainty -setup $lite_setup_uncertainty [get_clocks lite_clk]
set_clock_uncertainty -hold  8.0                    [get_clocks lite_clk]
