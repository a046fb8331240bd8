# ============================================================================
# rc_correlation.tcl
# Global-route wire estimate against extracted parasitics
# ============================================================================

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB_DIR)/eco.tcl

set rc_script    [file normalize [info script]]
set rc_dir       $::env(RC_DIR)
set rc_corner    slow
set rc_endpoints 200
if {[env_var_exists_and_non_empty RC_ENDPOINTS]} {
  set rc_endpoints $::env(RC_ENDPOINTS)
}
set rc_layers    {M1 M2 M3 M4 M5 M6 M7}
set rc_classes   {{0 20} {20 50} {50 100} {100 1e9}}

# ----------------------------------------------------------------------------
# Paths and nets
# ----------------------------------------------------------------------------

proc rc_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "rc_correlation: pin $name not found"
  }
  return $pin
}

# A top-level port has no net in the timing graph, so its net comes from the
# database
proc rc_net_name {pin} {
  set net [sta::Pin_net $pin]
  if {$net ne "NULL" && $net ne ""} {
    return [get_full_name $net]
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return ""
  }
  return [[$bterm getNet] getName]
}

# One path as start pin, then pin and edge (^ or v) of every point
proc rc_path_pins {path} {
  set pins [list [get_full_name [get_property $path startpoint]]]
  foreach point [get_property $path points] {
    if {![regexp {^\S+ \S+ ([\^v])(max|min)} [$point tag] -> edge]} {
      error "rc_correlation: no edge in path tag '[$point tag]'"
    }
    lappend pins [list [get_full_name [$point pin]] $edge]
  }
  return $pins
}

# Worst paths, one an endpoint, at the corner
proc rc_find_paths {corner count} {
  set paths [find_timing_paths -path_delay max -scenes $corner -group_path_count $count \
               -endpoint_path_count 1 -sort_by_slack]
  set found {}
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    lappend found [rc_path_pins $path]
  }
  if {[llength $found] == 0} {
    error "rc_correlation: no setup path at $corner"
  }
  return $found
}

# The same path again, pin by pin and edge by edge. Returns slack, the worst
# slack at its endpoint, and the arrival at every point, or an empty list
# when the path no longer exists.
proc rc_time_path {corner pins} {
  set arguments [list -from [rc_pin [lindex $pins 0]]]
  foreach point [lrange $pins 1 end-1] {
    lassign $point name edge
    lappend arguments [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] [rc_pin $name]
  }
  lassign [lindex $pins end] name edge
  set endpoint [rc_pin $name]
  lappend arguments [expr {$edge eq "^" ? "-rise_to" : "-fall_to"}] $endpoint

  set path [lindex [find_timing_paths -path_delay max -scenes $corner {*}$arguments] 0]
  if {$path eq ""} {
    return {}
  }
  # A path object lasts only until the next search
  set slack    [get_property $path slack]
  set arrivals {}
  foreach point [get_property $path points] {
    lappend arrivals [get_property $point arrival]
  }
  if {[llength $arrivals] != [llength $pins] - 1} {
    return {}
  }
  set worst [lindex [find_timing_paths -path_delay max -scenes $corner -to $endpoint \
                       -group_path_count 1 -endpoint_path_count 1] 0]
  return [list $slack [get_property $worst slack] $arrivals]
}

# Point index and net of each wire arc of a path: two points in a row on one
# net
proc rc_wire_arcs {pins} {
  set arcs {}
  set points [lrange $pins 1 end]
  for {set i 0} {$i < [llength $points] - 1} {incr i} {
    set from [lindex $points $i 0]
    set to   [lindex $points [expr {$i + 1}] 0]
    set net  [rc_net_name [rc_pin $from]]
    if {$net ne "" && $net eq [rc_net_name [rc_pin $to]]} {
      lappend arcs [list $i $net]
    }
  }
  return $arcs
}

# Wire capacitance (fF), fanout and pin spread (um) of a net
proc rc_net_figures {corner name} {
  set net   [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} {
    error "rc_correlation: net $name not found"
  }
  set scene [sta::find_scene $corner]
  set cap   [expr {1e15 * [$net wire_capacitance $scene max]}]

  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL"} {
    error "rc_correlation: net $name not in the database"
  }
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$db_net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set hpwl 0.0
  if {[llength $xs] > 1} {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  }
  set fanout [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] - 1}]
  return [dict create cap $cap hpwl $hpwl fanout $fanout]
}

# Length (um) by metal layer and via count of the estimated route, the
# segments that the estimate itself builds its wires from
proc rc_estimate_layers {name} {
  set db_net  [sta::sta_to_db_net [sta::find_net $name]]
  set lengths [grt::route_layer_lengths $db_net]
  set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
  set layers  [dict create]
  set vias    0
  foreach layer [[ord::get_db_tech] getLayers] {
    set value [lindex $lengths [$layer getNumber]]
    if {$value eq ""} {
      set value 0
    }
    if {[$layer getType] eq "ROUTING"} {
      dict set layers [$layer getName] [expr {double($value) / $dbu}]
    } elseif {[$layer getType] eq "CUT"} {
      incr vias $value
    }
  }
  return [dict create layers $layers vias $vias]
}

# Length (um) by metal layer of the detailed routes, parsed from the
# router's own report
proc rc_routed_layers {names} {
  utl::redirectStringBegin
  report_wire_length -net $names -detailed_route -verbose
  set report [utl::redirectStringEnd]
  set routed [dict create]
  set net ""
  foreach line [split $report "\n"] {
    if {[regexp {GRT-0240\] Net (.+) detailed route wire length: ([0-9.]+)um} $line -> net total]} {
      set net [string map {\\ ""} $net]
      dict set routed $net [dict create total $total]
    } elseif {[regexp {^\s*Layer (\S+)\s*:\s*([0-9.]+)um} $line -> layer length]} {
      if {$net eq ""} {
        error "rc_correlation: layer line before a net in the wire length report"
      }
      dict set routed $net $layer $length
    } elseif {[string trim $line] ne ""} {
      error "rc_correlation: unparsed wire length line '$line'"
    }
  }
  foreach name $names {
    if {![dict exists $routed $name]} {
      error "rc_correlation: no detailed route for net $name"
    }
  }
  return $routed
}

# Total wire resistance (kohm) and capacitance (fF) of the named nets, read
# from a SPEF, coupling capacitance counted to ground
proc rc_spef_nets {file names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set stream [open $file]
  set r_scale 1.0
  set c_scale 1.0
  set map     [dict create]
  set section ""
  set net     ""
  set nets    [dict create]
  while {[gets $stream line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set fields [split $line]
      set key    [lindex $fields 0]
      switch -- $key {
        *R_UNIT {
          set r_scale [expr {[lindex $fields 1] * [dict get {OHM 1e-3 KOHM 1.0 MOHM 1e3} [string toupper [lindex $fields 2]]]}]
        }
        *C_UNIT {
          set c_scale [expr {[lindex $fields 1] * [dict get {FF 1.0 PF 1e3 NF 1e6} [string toupper [lindex $fields 2]]]}]
        }
        *NAME_MAP {
          set section map
        }
        *D_NET {
          set name [lindex $fields 1]
          if {[dict exists $map $name]} {
            set name [dict get $map $name]
          }
          set name [string map {\\ ""} $name]
          set net ""
          if {[dict exists $wanted $name]} {
            set net $name
            dict set nets $net [dict create r 0.0 c [expr {$c_scale * [lindex $fields 2]}]]
          }
          set section ""
        }
        *RES {
          set section res
        }
        *END {
          set net ""
          set section ""
        }
        default {
          if {$section eq "map" && [regexp {^(\*\d+)\s+(.+)$} $line -> id name]} {
            dict set map $id $name
          } elseif {$section ne "res"} {
            set section ""
          }
        }
      }
      continue
    }
    if {$net ne "" && $section eq "res"} {
      set fields [split [string trim $line]]
      dict set nets $net r [expr {[dict get $nets $net r] + $r_scale * [lindex $fields end]}]
    }
  }
  close $stream
  foreach name $names {
    if {![dict exists $nets $name]} {
      error "rc_correlation: net $name not in $file"
    }
  }
  return $nets
}

# Timing of every path and the figures of every net on them. The result is
# written as a dict to file, for the session that compares.
proc rc_measure {corner paths layer_source file} {
  set timed {}
  set nets  [dict create]
  foreach pins $paths {
    lappend timed [rc_time_path $corner $pins]
    foreach arc [rc_wire_arcs $pins] {
      dict set nets [lindex $arc 1] 1
    }
  }

  set figures [dict create]
  foreach name [dict keys $nets] {
    dict set figures $name [rc_net_figures $corner $name]
  }
  if {$layer_source eq "estimate"} {
    foreach name [dict keys $nets] {
      dict set figures $name route [rc_estimate_layers $name]
    }
  } else {
    set routed [rc_routed_layers [dict keys $nets]]
    foreach name [dict keys $nets] {
      dict set figures $name route [dict create layers [dict remove [dict get $routed $name] total] vias 0]
    }
  }

  set result [dict create paths $timed nets $figures]
  set stream [open $file w]
  puts $stream $result
  close $stream
  return $result
}

proc rc_read {file} {
  if {![file exists $file]} {
    error "rc_correlation: $file was not written"
  }
  set stream [open $file]
  set result [read $stream]
  close $stream
  return $result
}

# ============================================================================
# Estimate session
# ============================================================================

# Run as its own openroad session from the comparing session below. With
# RC_LAYER_RC set, the layer values that the comparison derived are put on
# top of the platform's.
if {[env_var_equals RC_SESSION estimate]} {
  read_db $::env(RC_GRT_ODB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[env_var_exists_and_non_empty RC_LAYER_RC]} {
    source $::env(RC_LAYER_RC)
  }
  set ::clock_tree_built 1
  read_sdc $::env(RC_SDC)
  set_propagated_clock [all_clocks]

  # The global route is kept in the database as guides
  if {![grt::have_routes]} {
    error "rc_correlation: $::env(RC_GRT_ODB) holds no global route"
  }
  set stem $::env(RC_STEM)
  if {[env_var_exists_and_non_empty RC_LAYER_RC]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -global_routing -spef_file $rc_dir/$stem.spef
  }

  set path_file $rc_dir/paths.tcl
  if {![file exists $path_file]} {
    set stream [open $path_file w]
    puts $stream [rc_find_paths $rc_corner $rc_endpoints]
    close $stream
  }
  rc_measure $rc_corner [rc_read $path_file] estimate $rc_dir/$stem.tcl
  exit
}

# ============================================================================
# Comparing session
# ============================================================================

proc rc_estimate_session {stem layer_rc} {
  set ::env(RC_SESSION)  estimate
  set ::env(RC_STEM)     $stem
  set ::env(RC_LAYER_RC) $layer_rc
  file delete $::rc_dir/$stem.tcl
  set failed [catch {exec {*}[eco_openroad] -exit $::rc_script > $::rc_dir/$stem.log 2>@1} message]
  unset ::env(RC_SESSION) ::env(RC_STEM) ::env(RC_LAYER_RC)
  if {$failed} {
    error "rc_correlation: estimate session $stem failed, see $::rc_dir/$stem.log"
  }
  return [rc_read $::rc_dir/$stem.tcl]
}

proc rc_median {values} {
  set values [lsort -real $values]
  set count  [llength $values]
  if {$count == 0} {
    return 0.0
  }
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

proc rc_mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc rc_ratio {numerator denominator} {
  if {$denominator == 0.0} {
    return 0.0
  }
  return [expr {double($numerator) / $denominator}]
}

# Least squares on a few unknowns, by the normal equations
proc rc_least_squares {rows targets} {
  set size [llength [lindex $rows 0]]
  for {set i 0} {$i < $size} {incr i} {
    for {set j 0} {$j <= $size} {incr j} {
      set matrix($i,$j) 0.0
    }
  }
  foreach row $rows target $targets {
    for {set i 0} {$i < $size} {incr i} {
      for {set j 0} {$j < $size} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) + [lindex $row $i] * [lindex $row $j]}]
      }
      set matrix($i,$size) [expr {$matrix($i,$size) + [lindex $row $i] * $target}]
    }
  }
  for {set k 0} {$k < $size} {incr k} {
    set pivot $k
    for {set i $k} {$i < $size} {incr i} {
      if {abs($matrix($i,$k)) > abs($matrix($pivot,$k))} {
        set pivot $i
      }
    }
    if {abs($matrix($pivot,$k)) < 1e-12} {
      return {}
    }
    for {set j 0} {$j <= $size} {incr j} {
      set swap $matrix($k,$j)
      set matrix($k,$j) $matrix($pivot,$j)
      set matrix($pivot,$j) $swap
    }
    for {set i 0} {$i < $size} {incr i} {
      if {$i == $k} {
        continue
      }
      set factor [expr {$matrix($i,$k) / $matrix($k,$k)}]
      for {set j $k} {$j <= $size} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) - $factor * $matrix($k,$j)}]
      }
    }
  }
  set solution {}
  for {set i 0} {$i < $size} {incr i} {
    lappend solution [expr {$matrix($i,$size) / $matrix($i,$i)}]
  }
  return $solution
}

# Scale factor a layer that makes the estimated figure match the extracted
# one. Every net gives one equation: its extracted figure against its
# estimated figure split by layer. Layers under 5% of the estimate take the
# overall ratio, and so do all layers when the fit gives a factor outside
# 0.3 to 3.
proc rc_fit_layers {names parts extracted} {
  set total 0.0
  foreach name $names {
    dict for {layer value} [dict get $parts $name] {
      set sum($layer) [expr {[info exists sum($layer)] ? $sum($layer) + $value : $value}]
      set total [expr {$total + $value}]
    }
  }
  set measured 0.0
  foreach name $names {
    set measured [expr {$measured + [dict get $extracted $name]}]
  }
  set overall [rc_ratio $measured $total]

  set fitted {}
  foreach layer [lsort [array names sum]] {
    if {$sum($layer) >= 0.05 * $total} {
      lappend fitted $layer
    }
  }
  set rows    {}
  set targets {}
  foreach name $names {
    set row  {}
    set rest 0.0
    dict for {layer value} [dict get $parts $name] {
      if {$layer ni $fitted} {
        set rest [expr {$rest + $overall * $value}]
      }
    }
    foreach layer $fitted {
      lappend row [expr {[dict exists [dict get $parts $name] $layer] ? [dict get $parts $name $layer] : 0.0}]
    }
    lappend rows $row
    lappend targets [expr {[dict get $extracted $name] - $rest}]
  }
  set solution [rc_least_squares $rows $targets]
  set method "least squares on [join $fitted {, }]"
  foreach factor $solution {
    if {$factor < 0.3 || $factor > 3.0} {
      set solution {}
    }
  }
  if {[llength $solution] == 0} {
    set method "overall ratio, the layer fit was out of range"
  }
  set factors [dict create]
  foreach layer [lsort [array names sum]] {
    set index [lsearch $fitted $layer]
    if {$index >= 0 && [llength $solution] > 0} {
      dict set factors $layer [lindex $solution $index]
    } else {
      dict set factors $layer $overall
    }
  }
  return [dict create factors $factors overall $overall method $method]
}

# ----------------------------------------------------------------------------
# Estimate
# ----------------------------------------------------------------------------

file mkdir $rc_dir
set report [open $rc_dir/rc_correlation.rpt w]
proc rc_report {line} {
  utl::report $line
  puts $::report $line
}

file delete $rc_dir/paths.tcl
set estimate [rc_estimate_session estimate ""]
set paths    [rc_read $rc_dir/paths.tcl]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

read_db $::env(RC_ROUTED_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
eco_extract $::env(RC_ROUTED_ODB) $rc_dir/routed.spef
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]

set extracted [rc_measure $rc_corner $paths routed $rc_dir/extracted.tcl]

# Resistance and capacitance a net as the two SPEFs give them
set names [lsort [dict keys [dict get $estimate nets]]]
set spef_estimate  [rc_spef_nets $rc_dir/estimate_$rc_corner.spef $names]
set spef_extracted [rc_spef_nets $rc_dir/routed.spef $names]

# ----------------------------------------------------------------------------
# Scale factors
# ----------------------------------------------------------------------------

# The estimate's own layer values, in kohm and fF a micron
set tech  [ord::get_db_tech]
set scene [sta::find_scene $rc_corner]
foreach layer $rc_layers {
  set db_layer [$tech findLayer $layer]
  set unit_r($layer) [expr {1e-9 * [est::layer_resistance $db_layer $scene]}]
  set unit_c($layer) [expr {1e9 * [est::layer_capacitance $db_layer $scene]}]
}
set rc_vias {V1 V2 V3 V4 V5 V6}
foreach via $rc_vias {
  set unit_v($via) [expr {1e-3 * [[$tech findLayer $via] getResistance]}]
}

set cap_parts [dict create]
set res_parts [dict create]
set cap_extracted [dict create]
set res_extracted [dict create]
foreach name $names {
  set layers [dict get $estimate nets $name route layers]
  set res_sum 0.0
  foreach layer $rc_layers {
    set length [expr {[dict exists $layers $layer] ? [dict get $layers $layer] : 0.0}]
    dict set cap_parts $name $layer [expr {$unit_c($layer) * $length}]
    dict set res_parts $name $layer [expr {$unit_r($layer) * $length}]
    set res_sum [expr {$res_sum + $unit_r($layer) * $length}]
  }
  # Vias and the pin stubs on M1 make up the rest of the estimated resistance
  dict set res_parts $name vias [expr {max(0.0, [dict get $spef_estimate $name r] - $res_sum)}]
  dict set cap_extracted $name [dict get $extracted nets $name cap]
  dict set res_extracted $name [dict get $spef_extracted $name r]
}
set cap_fit [rc_fit_layers $names $cap_parts $cap_extracted]
set res_fit [rc_fit_layers $names $res_parts $res_extracted]

# Layer values as the fit gives them at weight 1, or moved by another weight
# from the platform's. No factor goes below 0.1.
proc rc_write_layer_rc {file weight} {
  set stream [open $file w]
  foreach layer [lrange $::rc_layers 1 end] {
    set r_factor [expr {max(0.1, 1.0 + $weight * ([dict get $::res_fit factors $layer] - 1.0))}]
    set c_factor [expr {max(0.1, 1.0 + $weight * ([dict get $::cap_fit factors $layer] - 1.0))}]
    puts $stream [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $layer \
      [expr {$::unit_r($layer) * $r_factor}] [expr {$::unit_c($layer) * $c_factor}]]
  }
  set v_factor [expr {max(0.1, 1.0 + $weight * ([dict get $::res_fit factors vias] - 1.0))}]
  foreach via $::rc_vias {
    puts $stream [format "set_layer_rc -via %s -resistance %.5E" $via [expr {$::unit_v($via) * $v_factor}]]
  }
  close $stream
}

# Slack difference, extracted minus a session, for the same path and for the
# endpoint's worst path
proc rc_deltas {session} {
  set same  {}
  set worst {}
  foreach routed [dict get $::extracted paths] other [dict get $session paths] {
    if {[llength $routed] && [llength $other]} {
      lappend same  [expr {[lindex $routed 0] - [lindex $other 0]}]
      lappend worst [expr {[lindex $routed 1] - [lindex $other 1]}]
    }
  }
  return [list $same $worst]
}

# ----------------------------------------------------------------------------
# Estimate with the new layer values
# ----------------------------------------------------------------------------

rc_write_layer_rc $rc_dir/layer_rc.tcl 1.0
set corrected [rc_estimate_session corrected $rc_dir/layer_rc.tcl]

# The layer fit leaves what the wires do to cell delays and slews aside. A
# second set moves every factor further along the same line, by the weight
# at which the mean slack difference of the two runs above reaches zero.
set platform_mean  [rc_mean [lindex [rc_deltas $estimate] 0]]
set corrected_mean [rc_mean [lindex [rc_deltas $corrected] 0]]
set weight 1.0
if {abs($platform_mean - $corrected_mean) >= 1.0} {
  set weight [expr {min(3.0, max(0.0, $platform_mean / ($platform_mean - $corrected_mean)))}]
}
rc_write_layer_rc $rc_dir/layer_rc_slack.tcl $weight
set calibrated [rc_estimate_session calibrated $rc_dir/layer_rc_slack.tcl]

# ============================================================================
# Report
# ============================================================================

rc_report "RC correlation at $rc_corner, setup"
rc_report "Estimate:  global route of $::env(RC_GRT_ODB), platform layer RC"
rc_report "Extracted: $::env(RC_ROUTED_ODB), OpenRCX"
rc_report ""

# ----------------------------------------------------------------------------
# Endpoint slack
# ----------------------------------------------------------------------------

set missing 0
foreach routed [dict get $extracted paths] estimated [dict get $estimate paths] \
        fixed [dict get $corrected paths] fitted [dict get $calibrated paths] {
  if {![llength $routed] || ![llength $estimated] || ![llength $fixed] || ![llength $fitted]} {
    incr missing
  }
}

proc rc_delta_line {label values} {
  set sorted [lsort -real $values]
  rc_report [format "%-40s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $values] \
    [rc_mean $values] [rc_median $values] [lindex $sorted 0] [lindex $sorted end]]
}

rc_report "Slack difference, extracted minus estimate (ps)"
rc_report [format "%-40s %6s %8s %8s %8s %8s" "" paths mean median worst best]
foreach label [list "platform RC" "layer fit" "layer fit, weight [format %.2f $weight]"] \
        session [list $estimate $corrected $calibrated] {
  lassign [rc_deltas $session] same worst
  rc_delta_line "same path, $label"      $same
  rc_delta_line "endpoint worst, $label" $worst
}
rc_report [format "%-40s %6d" "paths not timed in every session" $missing]
rc_report ""

# ----------------------------------------------------------------------------
# Worst path
# ----------------------------------------------------------------------------

set worst_pins      [lindex $paths 0]
set worst_estimate  [lindex [dict get $estimate paths] 0]
set worst_extracted [lindex [dict get $extracted paths] 0]
set worst_corrected  [lindex [dict get $corrected paths] 0]
set worst_calibrated [lindex [dict get $calibrated paths] 0]
set endpoint_name   [lindex [lindex $worst_pins end] 0]
if {[llength $worst_estimate] && [llength $worst_extracted] && [llength $worst_corrected]
    && [llength $worst_calibrated]} {
  set arrivals_estimate  [lindex $worst_estimate 2]
  set arrivals_extracted [lindex $worst_extracted 2]
  rc_report "Worst path, from [lindex $worst_pins 0] to $endpoint_name (ps)"
  rc_report [format "%-28s %10s %10s %10s %10s" "" estimate extracted layer_fit weighted]
  foreach label {slack launch data required} {
    foreach session {estimate extracted corrected calibrated} \
            timed [list $worst_estimate $worst_extracted $worst_corrected $worst_calibrated] {
      set arrivals [lindex $timed 2]
      set first    [lindex $arrivals 0]
      set last     [lindex $arrivals end]
      switch -- $label {
        slack    { set value($session) [lindex $timed 0] }
        launch   { set value($session) $first }
        data     { set value($session) [expr {$last - $first}] }
        required { set value($session) [expr {[lindex $timed 0] + $last}] }
      }
    }
    rc_report [format "%-28s %10.1f %10.1f %10.1f %10.1f" $label \
      $value(estimate) $value(extracted) $value(corrected) $value(calibrated)]
  }
  rc_report ""

  # Net by net: the driver's cell delay and the wire delay to the next pin
  set detoured   0
  set worst_nets 0
  set sum_hpwl   0.0
  set sum_est    0.0
  set sum_routed 0.0
  rc_report "Worst path, net by net (length um, cap fF, delay ps)"
  rc_report [format "%-24s %4s %6s %6s %6s %6s %6s %6s %5s %6s %6s %6s %6s" \
    net fo hpwl est_l route_l detour est_c ext_c c_rat est_w ext_w est_st ext_st]
  foreach arc [rc_wire_arcs $worst_pins] {
    lassign $arc index name
    set est_net [dict get $estimate nets $name]
    set ext_net [dict get $extracted nets $name]
    set est_length [tcl::mathop::+ 0.0 {*}[dict values [dict get $est_net route layers]]]
    set ext_length [tcl::mathop::+ 0.0 {*}[dict values [dict get $ext_net route layers]]]
    set wire_estimate  [expr {[lindex $arrivals_estimate [expr {$index + 1}]] - [lindex $arrivals_estimate $index]}]
    set wire_extracted [expr {[lindex $arrivals_extracted [expr {$index + 1}]] - [lindex $arrivals_extracted $index]}]
    set cell_estimate  0.0
    set cell_extracted 0.0
    if {$index > 0} {
      set cell_estimate  [expr {[lindex $arrivals_estimate $index] - [lindex $arrivals_estimate [expr {$index - 1}]]}]
      set cell_extracted [expr {[lindex $arrivals_extracted $index] - [lindex $arrivals_extracted [expr {$index - 1}]]}]
    }
    rc_report [format "%-24s %4d %6.1f %6.1f %6.1f %6.2f %6.2f %6.2f %5.2f %6.1f %6.1f %6.1f %6.1f" \
      [string range $name end-23 end] [dict get $est_net fanout] [dict get $est_net hpwl] \
      $est_length $ext_length [rc_ratio $ext_length $est_length] \
      [dict get $est_net cap] [dict get $ext_net cap] [rc_ratio [dict get $ext_net cap] [dict get $est_net cap]] \
      $wire_estimate $wire_extracted \
      [expr {$cell_estimate + $wire_estimate}] [expr {$cell_extracted + $wire_extracted}]]
    incr worst_nets
    set sum_hpwl   [expr {$sum_hpwl + [dict get $est_net hpwl]}]
    set sum_est    [expr {$sum_est + $est_length}]
    set sum_routed [expr {$sum_routed + $ext_length}]
    if {$ext_length > 1.2 * max($est_length, [dict get $est_net hpwl]) && $ext_length > 5.0} {
      incr detoured
    }
  }
  rc_report [format "Worst path nets: %d, pin spread %.1f um, estimated %.1f um, routed %.1f um" \
    $worst_nets $sum_hpwl $sum_est $sum_routed]
  rc_report [format "Nets routed over 5 um and 1.2 times both their estimate and pin spread: %d" $detoured]
  rc_report ""
}

# ----------------------------------------------------------------------------
# Net classes
# ----------------------------------------------------------------------------

# Wire delay of every arc on the paths, once an arc
set arc_delays [dict create]
foreach pins $paths estimated [dict get $estimate paths] routed [dict get $extracted paths] {
  if {[llength $estimated] == 0 || [llength $routed] == 0} {
    continue
  }
  foreach arc [rc_wire_arcs $pins] {
    lassign $arc index name
    set key "[lindex $pins [expr {$index + 1}]] [lindex $pins [expr {$index + 2}]]"
    set before [expr {[lindex $estimated 2 [expr {$index + 1}]] - [lindex $estimated 2 $index]}]
    set after  [expr {[lindex $routed 2 [expr {$index + 1}]] - [lindex $routed 2 $index]}]
    dict set arc_delays $key [list $name $before $after]
  }
}

rc_report "Nets on the paths by estimated length (cap fF, res kohm, delay ps)"
rc_report [format "%-10s %5s %9s %9s %6s %8s %8s %6s %5s %8s %8s %6s %6s" \
  class nets est_c ext_c c_rat est_r ext_r r_rat arcs est_w ext_w w_rat detour]
foreach class $rc_classes {
  lassign $class low high
  set members {}
  foreach name $names {
    set length [tcl::mathop::+ 0.0 {*}[dict values [dict get $estimate nets $name route layers]]]
    if {$length >= $low && $length < $high} {
      lappend members $name
    }
  }
  set est_c 0.0
  set ext_c 0.0
  set est_r 0.0
  set ext_r 0.0
  set detours {}
  foreach name $members {
    set est_c [expr {$est_c + [dict get $estimate nets $name cap]}]
    set ext_c [expr {$ext_c + [dict get $extracted nets $name cap]}]
    set est_r [expr {$est_r + [dict get $spef_estimate $name r]}]
    set ext_r [expr {$ext_r + [dict get $spef_extracted $name r]}]
    set est_length [tcl::mathop::+ 0.0 {*}[dict values [dict get $estimate nets $name route layers]]]
    set ext_length [tcl::mathop::+ 0.0 {*}[dict values [dict get $extracted nets $name route layers]]]
    if {$est_length > 0.0} {
      lappend detours [expr {$ext_length / $est_length}]
    }
  }
  set arcs  0
  set est_w 0.0
  set ext_w 0.0
  dict for {key arc} $arc_delays {
    if {[lindex $arc 0] in $members} {
      incr arcs
      set est_w [expr {$est_w + [lindex $arc 1]}]
      set ext_w [expr {$ext_w + [lindex $arc 2]}]
    }
  }
  set label [expr {$high > 1e6 ? ">$low um" : "$low-$high um"}]
  rc_report [format "%-10s %5d %9.1f %9.1f %6.2f %8.2f %8.2f %6.2f %5d %8.1f %8.1f %6.2f %6.2f" \
    $label [llength $members] $est_c $ext_c [rc_ratio $ext_c $est_c] $est_r $ext_r [rc_ratio $ext_r $est_r] \
    $arcs $est_w $ext_w [rc_ratio $ext_w $est_w] [rc_median $detours]]
}
rc_report ""

# Every net on its own, in a file beside the report
set stream [open $rc_dir/rc_nets.rpt w]
puts $stream [format "%-40s %4s %7s %7s %7s %7s %7s %7s %7s" \
  net fanout hpwl est_len route_len est_cap ext_cap est_res ext_res]
foreach name $names {
  puts $stream [format "%-40s %4d %7.1f %7.1f %7.1f %7.2f %7.2f %7.3f %7.3f" $name \
    [dict get $estimate nets $name fanout] [dict get $estimate nets $name hpwl] \
    [tcl::mathop::+ 0.0 {*}[dict values [dict get $estimate nets $name route layers]]] \
    [tcl::mathop::+ 0.0 {*}[dict values [dict get $extracted nets $name route layers]]] \
    [dict get $estimate nets $name cap] [dict get $extracted nets $name cap] \
    [dict get $spef_estimate $name r] [dict get $spef_extracted $name r]]
}
close $stream

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

foreach layer $rc_layers {
  set length_estimate($layer)  0.0
  set length_extracted($layer) 0.0
}
set total_estimate  0.0
set total_extracted 0.0
foreach name $names {
  dict for {layer length} [dict get $estimate nets $name route layers] {
    if {[info exists length_estimate($layer)]} {
      set length_estimate($layer) [expr {$length_estimate($layer) + $length}]
      set total_estimate [expr {$total_estimate + $length}]
    }
  }
  dict for {layer length} [dict get $extracted nets $name route layers] {
    if {[info exists length_extracted($layer)]} {
      set length_extracted($layer) [expr {$length_extracted($layer) + $length}]
      set total_extracted [expr {$total_extracted + $length}]
    }
  }
}

rc_report "Layers of the nets on the paths (length um)"
rc_report [format "%-6s %10s %7s %10s %7s %7s %8s %8s" layer estimate share routed share ratio c_scale r_scale]
foreach layer $rc_layers {
  rc_report [format "%-6s %10.1f %6.1f%% %10.1f %6.1f%% %7.2f %8.3f %8.3f" $layer \
    $length_estimate($layer) [expr {100.0 * [rc_ratio $length_estimate($layer) $total_estimate]}] \
    $length_extracted($layer) [expr {100.0 * [rc_ratio $length_extracted($layer) $total_extracted]}] \
    [rc_ratio $length_extracted($layer) $length_estimate($layer)] \
    [dict get $cap_fit factors $layer] [dict get $res_fit factors $layer]]
}
rc_report [format "%-6s %10.1f %7s %10.1f %7s %7.2f %8.3f %8.3f" all $total_estimate "" $total_extracted "" \
  [rc_ratio $total_extracted $total_estimate] [dict get $cap_fit overall] [dict get $res_fit overall]]
rc_report "Vias: resistance scale [format %.3f [dict get $res_fit factors vias]]"
rc_report "Capacitance fit: [dict get $cap_fit method]"
rc_report "Resistance fit:  [dict get $res_fit method]"
rc_report ""

foreach file [list $rc_dir/layer_rc.tcl $rc_dir/layer_rc_slack.tcl] \
        label [list "Layer values from the fit" "Layer values at weight [format %.2f $weight]"] {
  rc_report "$label, in [file tail $file]"
  set stream [open $file]
  foreach line [split [string trim [read $stream]] "\n"] {
    rc_report "  $line"
  }
  close $stream
}
close $report

if {$missing > 0} {
  error "rc_correlation: $missing paths could not be timed in every session"
}
