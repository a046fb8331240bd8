# Bled-BWC sign-off limits, from the specification
# Both revisions are judged against this file: the base at 952.32 MHz (bwc)
# and the timing ECO at 983.04 MHz (bwc_eco), whose own targets add to it.

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 51,000 placed instances,
# because synthesis settings alone move the count by half.
cells = 102000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# Macro power for power and static IR analysis, at full rate
[power.macro_mw]
fakeram_256x128 = 3.5
fakeregfile_32x46 = 1.0
fakeregfile_64x64 = 1.0

# ---------------------------------------------------------------------------
# Clocks. The first entry that matches a clock and mode binds.
# Setup uncertainty is 3% of each clock's own period, hold uncertainty 8 ps.
# ---------------------------------------------------------------------------

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0500
uncertainty_ns = [0.008, 0.0315]

[[timing.clock]]
name = ["lite_clk"]
modes = ["func"]
period_ns = 2.1000
uncertainty_ns = [0.008, 0.063]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["*"]
period_ns = 1.0500
uncertainty_ns = [0.008, 0.0315]

# ---------------------------------------------------------------------------
# Port budgets, as a share of the period of the clock that each delay names.
# The first entry that matches a port and mode binds.
# ---------------------------------------------------------------------------

# West: descriptor link and delivery request, abutting the parser
[[timing.port]]
name = ["desc_*", "req_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# East: weight output, abutting the beamformer arrays
[[timing.port]]
name = ["wgt_*"]
modes = ["func"]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# North: AXI4 read master, to the NoC bridge across the die
[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

# South: AXI4-Lite slave, against lite_clk
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Every other port and mode, scan shift included
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# ---------------------------------------------------------------------------
# Goals on the figures that the testbench prints
# ---------------------------------------------------------------------------

# Hits deliver one beam vector every two cycles
[[goal]]
figure = "bench_hit_interval_cycles"
max = 2.0

# Hit latency is the same on every hit and at most 6 cycles
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 6.0

[[goal]]
figure = "hit_latency_spread_cycles"
value = "bench_max_hit_latency_cycles - bench_min_hit_latency_cycles"
max = 0.0

# With no delivery reads pending, one line every max(3, 64/L) cycles
[[goal]]
figure = "fill_interval_excess_cycles"
value = "bench_fill_interval_cycles - max(3, 64 / bench_fill_lanes)"
max = 0.0

# ---------------------------------------------------------------------------
# Outline, fixed at RTL freeze: 52% starting utilization of the scan-inserted
# cells (12,758 um2) and macros (11,674 um2), 1.3 high by 1 wide, giving a die
# of 192.10 um by 249.73 um. Both revisions keep it.
# ---------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min = 47950.0
max = 48000.0
