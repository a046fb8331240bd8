# ============================================================================
# views_lef_pin_removed.tcl
# Copy of the views whose LEF lost one output pin
# ============================================================================

set source $::env(FAULT_IN)
set target $::env(FAULT_OUT)
set design $::env(FAULT_DESIGN)

file delete -force $target
file mkdir $target

# Other views linked unchanged
foreach path [glob -nocomplain -directory $source *] {
  if {[file tail $path] ne "$design.lef"} {
    file link -symbolic [file join $target [file tail $path]] [file normalize $path]
  }
}

# The first output pin is dropped, from its PIN line to its END line
set file  [open [file join $source $design.lef]]
set lines [split [read $file] \n]
close $file

set removed ""
set kept    {}
set skip    0
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {$removed eq "" && [regexp {^\s*PIN\s+(\S+)} $line -> name] &&
      [regexp {DIRECTION\s+OUTPUT} [lindex $lines [expr {$i + 1}]]]} {
    set removed $name
    set skip    1
  }
  if {!$skip} {
    lappend kept $line
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $removed} {
    set skip 0
  }
}
if {$removed eq ""} {
  error "no output pin in [file join $source $design.lef]"
}

set file [open [file join $target $design.lef] w]
puts -nonewline $file [join $kept \n]
close $file
puts "removed LEF pin $removed, [expr {[llength $lines] - [llength $kept]}] lines"
