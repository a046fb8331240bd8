# ============================================================================
# bwc_eco2.toml
# Sign-off configuration of the counter snapshot revision
# ============================================================================

include  = "signoff/bwc.limits.toml"
design   = "design_eco2.json"
patience = 4

# lite_clk is the core clock divided by two at the source, so their rising
# edges coincide every second core cycle.
related_clocks = [["clk", "lite_clk"]]

# The last ECO round's database and GDS. The function changes, so
# equivalence is proved against the patched RTL's netlist and not against
# the frozen one.
[files]
synth = "build/bwc_eco2/synth.v"
odb   = "build/bwc_eco2/$stage.odb"
gds   = "build/bwc_eco2/final.gds"

# Each round's database is proved equivalent on its own, with -D stage=round_N
[vars]
stage = "final"

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------
# The snapshot flip-flops join leaf nets of the frozen clock tree as new
# sinks. The counter flip-flops keep their cells, places and leaf nets, but
# take the names of the patched netlist, whose cell suffix differs, because
# equiv pairs registers by name. The clock tree check sees a renamed sink as
# one removed and one added, so they are listed too. Logic is not kept,
# since the function changes. Macros have no kind of their own in this
# table, so make check-eco2-touched holds them to their masters, places and
# orientations.
[frozen]
start  = "build/bwc_eco/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_csr.hit_snapshot[*", "u_csr.miss_snapshot[*", "u_csr.late_snapshot[*", "u_csr.error_snapshot[*", "u_csr.protocol_snapshot[*",
          "u_csr.hit_count[*", "u_csr.miss_count[*", "u_csr.late_count[*", "u_csr.error_count[*", "u_csr.protocol_count[*"]
reason = "the counter snapshot ECO adds 160 snapshot flip-flops on existing clock tree leaves, renames the counter flip-flops as the patched netlist names them, and may add, size, swap, buffer and move cells, and must keep the macros, pins, outline and clock tree of the timing ECO revision"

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

# Cells added, removed, resized or moved, against the placed cells of the
# timing ECO revision. A mirrored cell whose origin shifts when it is
# resized is counted as moved too, so this reads slightly above
# make check-eco2-touched, which also judges the SLVT share.
[[goal]]
figure = "eco_touched_pct"
value  = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 1.5

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["build/bwc_eco2/src/model/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["build/bwc_eco2/src/model/macros/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/bwc_eco2/src/model/macros/fakeregfile_64x64.sv"]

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
