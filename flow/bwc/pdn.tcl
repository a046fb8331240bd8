# ============================================================================
# pdn.tcl
# Power grid from the M1 rails to the M9 mesh
# ============================================================================

source $::env(BLOCK_DIR)/setup.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M5 and M6 straps collect the rails every 5.4 um. M7 and M8 stand at
# 10.8 um, so that no M6 strap carries current further than 5.4 um. M9 carries
# no signals and is fed from the bumps above the block.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 9.2   -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The generated V6, V7 and V8 arrays stand closer than the cut spacing rules
# allow, so their pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Data macro rails
# The macros' M4 rails meet the core grid's M5 straps, at least three of
# each net across every data macro.
define_pdn_grid -name data_macros -macro -voltage_domains CORE \
  -cells $::bwc(data_master) -halo [lrepeat 4 $::bwc(keepout)]
add_pdn_connect -grid data_macros -layers {M4 M5}

# Tag and window macro rails
# These macros draw four times the current density of the logic and are
# narrower than the core strap pitch, so each gets its own M5 straps every
# 1.08 um, joined to its M4 rails and to the core grid's M6.
define_pdn_grid -name stack_macros -macro -voltage_domains CORE \
  -cells [list $::bwc(tag_master) $::bwc(window_master)] -halo [lrepeat 4 $::bwc(keepout)]
add_pdn_stripe -grid stack_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid stack_macros -layers {M4 M5}
add_pdn_connect -grid stack_macros -layers {M5 M6}
