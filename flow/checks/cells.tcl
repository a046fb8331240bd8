# ============================================================================
# cells.tcl
# Database reading and threshold voltage count
# ============================================================================

proc load_block {path} {
  if {![file isfile $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc physical_only {master} {
  set name [$master getName]
  return [expr {[string match FILLER* $name] || [string match DECAP* $name]}]
}

# Standard cells by flavour, taps in, fill, decap and macros out. Returns the
# cell count, the SLVT count and the masters of no known flavour.
proc threshold_voltages {block} {
  set cells   0
  set slvt    0
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master] || [$master isBlock]} {
      continue
    }
    incr cells
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavor]} {
      lappend unknown [$master getName]
    } elseif {$flavor eq "SL"} {
      incr slvt
    }
  }
  return [list $cells $slvt [lsort -unique $unknown]]
}
