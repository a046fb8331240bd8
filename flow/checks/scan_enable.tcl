# ============================================================================
# scan_enable.tcl
# Timed paths from scan_en in shift mode
# ============================================================================

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCAN_ENABLE_ODB)

source [file join [file dirname [info script]] verdict.tcl]

foreach sdc $::env(SCAN_ENABLE_SDC) {
  read_sdc $sdc
}

# Scan enable pins
# Every scan flip-flop and every clock gate takes scan_en on its SE pin. The
# database escapes the brackets in names, the timer does not.
set block [ord::get_db_block]
set enable_pins {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend enable_pins [string map {\\ ""} "[$inst getName]/SE"]
  }
}
check [expr {[llength $enable_pins] > 0}] "scan enable pins found ([llength $enable_pins])"

# Setup and hold
# A pin counts as timed when a constrained path from scan_en ends on it
foreach {delay label} {max setup min hold} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
               -group_path_count [expr {2 * [llength $enable_pins]}] -endpoint_path_count 1 \
               -unique_paths_to_endpoint]
  set timed [dict create]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    dict set timed [string map {\\ ""} [get_full_name [get_property $path endpoint]]] 1
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set untimed [lmap pin $enable_pins {expr {[dict exists $timed $pin] ? [continue] : $pin}}]
  check [expr {[llength $untimed] == 0}] \
    "$label timed from scan_en to every SE pin ([llength $untimed] of [llength $enable_pins] untimed [lrange $untimed 0 2])"
  if {$worst ne ""} {
    puts [format "NOTE  worst %s slack from scan_en %.1f ps" $label $worst]
  }
}

verdict "scan enable check"
