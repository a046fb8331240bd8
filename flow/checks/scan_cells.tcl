# ============================================================================
# scan_cells.tcl
# Standard cell models from the slow Liberty of each flavor
# ============================================================================

# The clock gate has no function in its Liberty view and is left out. Its
# model comes with the testbench cells.
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor $::env(SCAN_FLAVORS) {
  foreach file [concat [glob $library/asap7sc7p5t_*_${flavor}_SS_nldm_*.lib.gz] \
                       [glob $library/asap7sc7p5t_SEQ_${flavor}_SS_nldm_*.lib]] {
    yosys read_liberty -ignore_miss_func $file
  }
}

yosys write_verilog -noattr $::env(SCAN_CELLS)
