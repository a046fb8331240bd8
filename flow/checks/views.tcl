# ============================================================================
# views.tcl
# Hand-off views read back against the LEF abstract
# ============================================================================

source [file join [file dirname [info script]] verdict.tcl]

set dir     $::env(VIEWS_DIR)
set design  $::env(VIEWS_DESIGN)
set corners $::env(VIEWS_CORNERS)
set table   {}

# Nominal supply of each corner's kit libraries
array set corner_voltage {
  slow    0.63
  typical 0.70
  fast    0.77
}

# Two pin maps of name to direction, with a few of the differences
proc compare_pins {label expected actual} {
  set missing {}
  set extra   {}
  set turned  {}
  dict for {name direction} $expected {
    if {![dict exists $actual $name]} {
      lappend missing $name
    } elseif {[dict get $actual $name] ne $direction} {
      lappend turned "$name [dict get $actual $name]"
    }
  }
  dict for {name direction} $actual {
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
  }
  check [expr {[llength $missing] + [llength $extra] + [llength $turned] == 0 && [dict size $actual] > 0}] \
    [format "%s pins equal the LEF pins (%d read, %d missing, %d extra, %d of other direction%s)" \
       $label [dict size $actual] [llength $missing] [llength $extra] [llength $turned] \
       [expr {[llength $missing] + [llength $extra] + [llength $turned] > 0 ? \
                ": [lrange [concat $missing $extra $turned] 0 2]" : ""}]]
}

# Buses among the bit names of a pin map
proc bus_count {pins} {
  set buses {}
  foreach name [dict keys $pins] {
    if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} {
      dict set buses $bus 1
    }
  }
  return [dict size $buses]
}

proc readable {path} {
  set ok [expr {[file isfile $path] && [file size $path] > 0}]
  check $ok "[file tail $path] present"
  return $ok
}

# ============================================================================
# LEF abstract
# ============================================================================

set lef_pins  {}
set supplies  {}
set shapeless 0
set lef       $dir/$design.lef
if {[readable $lef]} {
  read_lef $::env(VIEWS_TECH_LEF)
  set read_ok [expr {![catch {read_lef $lef} message]}]
  check $read_ok "[file tail $lef] read[expr {$read_ok ? "" : " ($message)"}]"
  set master [[ord::get_db] findMaster $design]
  check [expr {$master ne "NULL"}] "LEF macro $design found"
  if {$master ne "NULL"} {
    foreach term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies [$term getName]
        continue
      }
      dict set lef_pins [$term getName] [string tolower [$term getIoType]]
      if {[llength [$term getMPins]] == 0} {
        incr shapeless
      }
    }
  }
  check [expr {[dict size $lef_pins] > 0 && [llength $supplies] > 0}] \
    "LEF macro has signal and supply pins ([dict size $lef_pins] signal, [llength $supplies] supply)"
  check [expr {$shapeless == 0}] "every LEF signal pin has a shape ($shapeless without)"
}
lappend table [list "LEF abstract" [file tail $lef] [dict size $lef_pins] [bus_count $lef_pins] "supply pins [join $supplies {, }]"]

# ============================================================================
# Liberty timing models
# ============================================================================

# Bit pins of a Liberty cell, buses taken apart
proc liberty_pins {cell} {
  set pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set direction [sta::liberty_port_direction $port]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        dict set pins [[$members next] name] $direction
      }
      $members finish
    } else {
      dict set pins [$port name] $direction
    }
  }
  $ports finish
  return $pins
}

proc liberty_libraries {} {
  set libraries {}
  set iterator [sta::liberty_library_iterator]
  while {[$iterator has_next]} {
    lappend libraries [$iterator next]
  }
  $iterator finish
  return $libraries
}

foreach corner $corners {
  set path $dir/${design}_$corner.lib
  set pins {}
  set roles {}
  set voltage "-"
  if {[readable $path]} {

    # The library is told apart from the earlier corners' ones, which have
    # the same name, by what the read adds
    set before [liberty_libraries]
    set read_ok [expr {![catch {read_liberty $path} message]}]
    check $read_ok "[file tail $path] read[expr {$read_ok ? "" : " ($message)"}]"
    set added {}
    foreach library [liberty_libraries] {
      if {$library ni $before} {
        lappend added $library
      }
    }
    set cell NULL
    if {[llength $added] == 1} {
      set cell [[lindex $added 0] find_liberty_cell $design]
    }
    check [expr {$cell ne "NULL"}] "Liberty cell $design found in [file tail $path]"

    # The timing model writes the supply pins as plain inputs. They are
    # held apart from the signal pins and must carry no arc.
    set supply_arcs 0
    if {$cell ne "NULL"} {
      set pins [liberty_pins $cell]
      foreach arcs [$cell timing_arc_sets] {
        dict incr roles [$arcs role]
        foreach end [list [$arcs from] [$arcs to]] {
          if {$end ne "NULL" && [$end name] in $supplies} {
            incr supply_arcs
          }
        }
      }
    }
    set named 0
    foreach supply $supplies {
      if {[dict exists $pins $supply]} {
        dict unset pins $supply
        incr named
      }
    }
    check [expr {$supply_arcs == 0}] "Liberty $corner supply pins carry no arcs ($named named, $supply_arcs arcs)"
    compare_pins "Liberty $corner" $lef_pins $pins
    foreach {role label} {{Reg Clk to Q} {clock to output} setup setup hold hold} {
      set count [expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}]
      check [expr {$count > 0}] "Liberty $corner has $label arcs ($count)"
    }

    # The corner is named by the nominal supply in the library header
    set file [open $path]
    regexp {nom_voltage\s*:\s*([0-9.]+)} [read $file] -> voltage
    close $file
    check [expr {[string is double -strict $voltage] && abs($voltage - $corner_voltage($corner)) < 0.001}] \
      "Liberty $corner at $corner_voltage($corner) V ($voltage V)"
  }
  set count_of {}
  foreach role {{Reg Clk to Q} setup hold} {
    lappend count_of [expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}]
  }
  lappend table [list "Liberty $corner" [file tail $path] [dict size $pins] [bus_count $pins] \
    "clock to output [lindex $count_of 0], setup [lindex $count_of 1], hold [lindex $count_of 2], $voltage V"]
}

# ============================================================================
# Netlist
# ============================================================================

# Plain reading of the top module's port list and declarations, since
# linking the netlist would need every cell's view
set netlist   $dir/$design.v
set header    {}
set declared  {}
set ports     {}
set in_top    0
set in_header 0
set ended     0
if {[readable $netlist]} {
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {!$in_top} {
      if {[regexp "^\\s*module\\s+$design\\s*\\((.*)\$" $line -> rest]} {
        set in_top    1
        set in_header 1
        set line      $rest
      } else {
        continue
      }
    }

    # Port list
    if {$in_header} {
      set close [string first ")" $line]
      if {$close >= 0} {
        set line      [string range $line 0 [expr {$close - 1}]]
        set in_header 0
      }
      foreach name [split $line ,] {
        if {[string trim $name] ne ""} {
          lappend header [string trim $name]
        }
      }
      continue
    }
    if {[regexp {^\s*endmodule} $line]} {
      set ended 1
      break
    }

    # Declarations, buses taken apart
    if {[regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(-?[0-9]+)\s*:\s*(-?[0-9]+)\s*\]\s*)?([^;]+);} \
           $line -> direction msb lsb names]} {
      foreach name [split $names ,] {
        set name [string trim $name]
        lappend declared $name
        if {$msb eq ""} {
          dict set ports $name $direction
          continue
        }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    }
  }
  close $file
  check [expr {$in_top && $ended}] "netlist module $design read to its end"
  check [expr {[llength $header] > 0 && [lsort $header] eq [lsort $declared]}] \
    "netlist port list matches its declarations ([llength $header] listed, [llength $declared] declared)"
  compare_pins "netlist" $lef_pins $ports
}
lappend table [list "netlist" [file tail $netlist] [dict size $ports] [bus_count $ports] "[llength $declared] ports declared"]

# ============================================================================
# Constraints by mode
# ============================================================================

foreach mode {func shift} {
  set path   $dir/${design}_$mode.sdc
  set clocks {}
  if {[readable $path]} {
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*create_clock\s.*-name\s+\{?([^\s\}]+)\}?.*-period\s+([0-9.]+)} $line -> name period]} {
        dict set clocks $name $period
      }
    }
    close $file
    foreach name {clk lite_clk} {
      check [dict exists $clocks $name] "SDC $mode names clock $name"
    }
  }
  set listed {}
  dict for {name period} $clocks {
    lappend listed "$name $period ps"
  }
  lappend table [list "SDC $mode" [file tail $path] - - "clocks [join $listed {, }]"]
}

# ============================================================================
# Report
# ============================================================================

puts ""
puts "views read from $dir"
puts [format "%-16s %-18s %6s %6s  %s" view file pins buses content]
foreach row $table {
  puts [format "%-16s %-18s %6s %6s  %s" {*}$row]
}
puts ""

verdict "views check"
