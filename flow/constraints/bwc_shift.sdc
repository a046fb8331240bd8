# ============================================================================
# bwc_shift.sdc
# Scan shift mode clocks
# ============================================================================

set shift_period 10000.0

# ----------------------------------------------------------------------------
# Shift clocks, both at 100 MHz
# ----------------------------------------------------------------------------
create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name lite_clk -period $shift_period [get_ports lite_clk]
set_clock_uncertainty -setup 300.0 [get_clocks {clk lite_clk}]
set_clock_uncertainty -hold  8.0   [get_clocks {clk lite_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable has no case analysis in shift mode. It is an input under the
# south port budget of bwc_io.sdc (40% of the shift period), so its net
# through the buffer tree to every scan flip-flop's SE pin and every clock
# gate's test enable is timed here, setup and hold, together with the scan
# paths that it selects. The functional paths are timed as well, at the
# shift period. Functional mode holds scan enable at 0 (bwc_func.sdc).
