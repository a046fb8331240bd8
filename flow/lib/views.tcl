# ============================================================================
# views.tcl
# Hand-off views of the routed block, one corner and mode a session
# ============================================================================

set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set dir    $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)

# Only this corner's libraries, so that no arc mixes corners
source $::env(PLATFORM_TCL)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(FINAL_ODB)

# Constraints as built, without input driving cells: a timing model would
# count the clock port's driver into every arc
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
  read_sdc $sdc
}
set_drive 0 [all_inputs]
write_sdc -no_timestamp $dir/${design}_$mode.sdc
if {$mode ne "func"} {
  exit
}

# Parasitics and timing model
# The kit has one OpenRCX rules file, for one process corner, so every
# corner's extraction gives the same parasitics. The first session extracts,
# and the others copy its SPEF under their own corner's name.
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $dir/${design}_$corner.spef
if {[info exists ::env(VIEW_SPEF)]} {
  file copy -force $::env(VIEW_SPEF) $spef
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef -corner $corner $spef
write_timing_model -scene $corner $dir/${design}_$corner.lib

# Corner-free views, written once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $dir/$design.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $dir/$design.v
}
