# ============================================================================
# bwc_flow.sdc
# Implementation-only exception, appended to the mode files
# ============================================================================

# The flow times both modes at once with scan enable free. Its setup paths
# to every scan multiplexer are judged in shift mode by sign-off, so the flow
# times only their hold, which shift mode needs.
set_false_path -setup -from [get_ports scan_en]

# Repair aims 70 ps below the library's 320 ps transition limit, because
# extracted wires after routing load the nets more than the estimates do.
set_max_transition 250 [current_design]
