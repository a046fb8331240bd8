# ============================================================================
# bwc_eco.toml
# Sign-off configuration of the timing ECO revision
# ============================================================================

include  = "signoff/bwc.limits.toml"
design   = "design_eco.json"
patience = 4

# lite_clk is the core clock divided by two at the source, so their rising
# edges coincide every second core cycle.
related_clocks = [["clk", "lite_clk"]]

# The last ECO round's database and GDS. The ECO keeps the logic of the
# frozen base, so equivalence is proved against the netlist written from the
# base's routed database, scan included.
[files]
synth = "build/bwc_eco/frozen.v"
odb   = "build/bwc_eco/$stage.odb"
gds   = "build/bwc_eco/final.gds"

# Each round's database is proved equivalent on its own, with -D stage=round_N
[vars]
stage = "final"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
# Signal wires end on M7, so the grid above it stays exactly as built.
# Macros have no kind of their own in this table, so make check-eco-touched
# holds them to their masters, places and orientations.
[frozen]
start  = "build/bwc/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the timing ECO may size, swap threshold voltages, buffer and move cells, and must keep the function, macros, pins, outline and clock tree of the base revision"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/bwc_eco.sdc", "flow/constraints/bwc_clocks.sdc", "flow/constraints/bwc_func.sdc", "flow/constraints/bwc_io.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/bwc_eco.sdc", "flow/constraints/bwc_shift.sdc", "flow/constraints/bwc_io.sdc"]

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------
[[goal]]
figure = "period_ns"
max    = 1.0173

# Cells added, removed, resized or moved, against the base's placed cells.
# A mirrored cell whose origin shifts when it is resized is counted as moved
# too, so this reads slightly above make check-eco-touched, which also
# judges the SLVT share that no figure of the run gives.
[[goal]]
figure = "eco_touched_pct"
value  = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched into 16 chains after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "lite_rst_n"]
modes  = ["func", "shift"]
reason = "asynchronous resets, each through a two-stage synchronizer in its own clock domain; scan enable has no case analysis in shift, so the resets reach their synchronizers in both modes"

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "every fill is an incrementing burst of three 64-byte beats from a 256-byte aligned record"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the AXI4-Lite slave answers OKAY or SLVERR only"

[[allow]]
what   = "unread_input"
names  = ["req_data[26]", "req_data[27]", "req_data[28]", "req_data[29]", "req_data[30]", "req_data[31]"]
reason = "reserved bits of the delivery request"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the AXI4-Lite registers are whole 32-bit words"
