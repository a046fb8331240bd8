# ============================================================================
# scan_enable_held.sdc
# Fault case: scan enable held by case analysis in shift
# ============================================================================

# Read after the shift mode files, this leaves every path from scan_en
# untimed, as the shift constraints of release 1.0 did.
set_case_analysis 1 [get_ports scan_en]
