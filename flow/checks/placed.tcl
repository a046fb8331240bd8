# ============================================================================
# placed.tcl
# Constraints, macros and supplies of the placed design
# ============================================================================

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)

source [file join [file dirname [info script]] verdict.tcl]

# Constraints
# Every object that the SDC names must exist, and every endpoint must be timed.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {not found|matches? nothing|no such} $sdc_log]
check [expr {$unmatched == 0}] "every name in the SDC matches ($unmatched unmatched)"

utl::teeStringBegin
check_setup -verbose
set setup_log [string trim [utl::teeStringEnd]]
check [expr {$setup_log eq ""}] "check_setup clean: no unconstrained endpoint, unclocked register or loop"

# Macros
set block [ord::get_db_block]
set core  [$block getCoreArea]
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal [$inst getName]
  }
}
check [expr {[llength $illegal] == 0}] "macros fixed inside the core ([llength $illegal] not [lrange $illegal 0 4])"

# Output port buffers
# Every output that switches is driven by a buffer, scan outputs included
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver ne "" && ![regexp {^(BUF|TIE)} [$driver getName]]} {
    lappend unbuffered [$bterm getName]
  }
}
check [expr {[llength $unbuffered] == 0}] \
  "every switching output driven by a buffer ([llength $unbuffered] not [lrange $unbuffered 0 4])"

# Supplies
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check [expr {[llength $floating] == 0}] "every supply pin connected ([llength $floating] open [lrange $floating 0 4])"

foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net}]}]
  check $ok "$net grid connected from its pins to every instance"
}

verdict "placed check"
