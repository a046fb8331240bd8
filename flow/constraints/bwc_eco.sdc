# ============================================================================
# bwc_eco.sdc
# Core clock period of the timing ECO revision
# ============================================================================

# 983.04 MHz. Read ahead of bwc_clocks.sdc, which derives lite_clk from it
# and keeps the base revision's setup uncertainty.
set clk_period 1017.25
