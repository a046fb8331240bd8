# ============================================================================
# bwc_flow.sdc
# Implementation-only constraints
# ============================================================================

# The flow reads one SDC, which the Makefile joins from bwc_clocks.sdc,
# bwc_io.sdc and this file, in that order. Sign-off and the views read the
# mode files instead and never this one.
#
# The flow times the functional and the scan paths at once, at the functional
# clocks, with scan enable free. Scan enable changes only between shift and
# capture, at the shift clock, so the flow leaves the setup of its paths to
# shift mode, where sign-off times the net from scan_en through its buffer
# tree to every SE pin and clock gate test enable at the shift period
# (bwc_shift.sdc). The flow still times and repairs their hold.
set_false_path -setup -from [get_ports scan_en]

# Repair aims 70 ps below the library's 320 ps transition limit, because
# extracted wires after routing load the nets more than the estimates do.
set_max_transition 250 [current_design]
