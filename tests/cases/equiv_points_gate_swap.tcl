# ============================================================================
# equiv_points_gate_swap.tcl
# Netlist with one gate of a register's cone swapped
# ============================================================================

read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# First undecided register of the points file
set register ""
set points [open $::env(FAULT_POINTS)]
while {[gets $points line] >= 0} {
  if {[regexp {^undecided registers\s+(\S+)} $line -> register]} {
    break
  }
}
close $points
if {$register eq ""} {
  error "fault: no undecided register in $::env(FAULT_POINTS)"
}

proc base_name {name} {
  regsub {\$_[A-Z]+_[A-Z0-9]*_$} [string map {\\ ""} $name] "" name
  return $name
}

set flop NULL
foreach inst [$block getInsts] {
  if {[base_name [$inst getName]] eq $register} {
    set flop $inst
    break
  }
}
if {$flop eq "NULL"} {
  error "fault: no register $register in $::env(FAULT_IN)"
}

# Masters by name, for the swap
set masters [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    dict set masters [$master getName] $master
  }
}

proc pin_names {master} {
  set names {}
  foreach term [$master getMTerms] {
    lappend names [$term getName]
  }
  return [lsort $names]
}

# Walk back from the D pin to the first gate that has a dual with the same
# pins (AND and OR, AO and OA, XOR and XNOR), and swap it. Buffers,
# inverters and other gates are passed on their first input.
set duals {AND OR OR AND NAND NOR NOR NAND AO OA OA AO AOI OAI OAI AOI XOR XNOR XNOR XOR}
set pin [$flop findITerm D]
set swapped ""
for {set step 0} {$step < 20 && $swapped eq ""} {incr step} {
  set driver NULL
  foreach term [[$pin getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq "NULL"} {
    break
  }
  set gate   [$driver getInst]
  set master [$gate getMaster]
  if {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
    break
  }
  if {[regexp {^([A-Z]+)(\d*)x\w+_(ASAP7_75t_[A-Z]+)$} [$master getName] -> family arity flavor]
      && [dict exists $duals $family]} {
    foreach name [lsort [dict keys $masters "[dict get $duals $family]${arity}x*_$flavor"]] {
      set candidate [dict get $masters $name]
      if {[pin_names $candidate] eq [pin_names $master] && [$gate swapMaster $candidate]} {
        set swapped "[$gate getName] [$master getName] -> $name"
        break
      }
    }
  }
  set inputs {}
  foreach term [$gate getITerms] {
    if {[$term isInputSignal]} {
      lappend inputs [list [[$term getMTerm] getName] $term]
    }
  }
  set pin [lindex [lsort -index 0 $inputs] 0 1]
}
if {$swapped eq ""} {
  error "fault: no gate with a dual in the cone of $register"
}
puts "fault: $swapped, in the cone of $register"

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FAULT_OUT)
