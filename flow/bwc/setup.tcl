# ============================================================================
# setup.tcl
# Outline, macro, pin and scan figures of bwc
# ============================================================================

# Outline
# The width was sized from the frozen RTL's scan-inserted area at 52%
# starting utilization (run 11) and is kept since, as the locked outline.
set ::bwc(utilization)    0.52
set ::bwc(aspect)         1.3
set ::bwc(core_margin)    1.08
set ::bwc(die_width)      192.10

# Macros
set ::bwc(data_master)    fakeram_256x128
set ::bwc(tag_master)     fakeregfile_32x46
set ::bwc(window_master)  fakeregfile_64x64
set ::bwc(keepout)        2.0
set ::bwc(min_row)        14.0
set ::bwc(channel)        22.0

# Stacked data macros stand apart by one common multiple of the row height
# and the M4 track pitch. Abutted, the lowest pins of the upper macro sat
# 48 nm from the M4 obstruction of the lower one, where 72 nm are required.
set ::bwc(macro_gap)      2.16

# Column D keeps 14 um of rows east of its keep-out for the output
# registers, with half a micron in hand for the macro's snap to the tracks
set ::bwc(east_band)      [expr {$::bwc(min_row) + $::bwc(keepout) + 0.5}]

# Pin sides, by port name pattern
set ::bwc(pins_west)      {desc_* req_*}
set ::bwc(pins_east)      {wgt_*}
set ::bwc(pins_north)     {m_axi_*}
set ::bwc(pins_south)     {s_axil_* clk lite_clk rst_n lite_rst_n scan_*}

# Pin layers, west and east edges then north and south
set ::bwc(pin_layer_h)    M4
set ::bwc(pin_layer_v)    M5

# Scan
set ::bwc(scan_chains)    16
set ::bwc(sync_first)     *stage1_n*

# Signal layers
set ::bwc(bottom_layer)   M1
set ::bwc(top_layer)      M7
