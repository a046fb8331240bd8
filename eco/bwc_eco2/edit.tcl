# ============================================================================
# edit.tcl
# Counter snapshots added to the bwc_eco database by gate edit
# ============================================================================

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB_DIR)/eco_round.tcl
source $::env(FLOW_LIB_DIR)/scan.tcl
source $::env(FLOW_LIB_DIR)/eco_edit.tcl
source [file join [file dirname [info script]] rounds.tcl]

eco2_read $::env(ECO_IN)

remove_fillers
set snapshot [eco_snapshot]
set wires    [eco_begin_edits]
set ::eco_edit_added {}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers by their RTL name, without the cell suffix and escapes that
# synthesis adds (u_csr.hit_count[5] for u_csr.hit_count\[5\]$_SDFFE_PN0P_)
set registers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> base]} {
    dict set registers [string map {\\ {}} $base] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "edit: no register $name"
  }
  return [dict get $::registers $name]
}

proc inverted {name} {
  return [eco_edit_pin_net [register $name] QN]
}

# The new registers take the names of the patched RTL's netlist
set snapshot_names [dict create]
foreach name [eco_edit_netlist_insts $::env(ECO2_SYNTH) {u_csr.*_snapshot\\\[*}] {
  regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> base
  dict set snapshot_names [string map {\\ {}} $base] $name
}
if {[dict size $snapshot_names] != 160} {
  error "edit: [dict size $snapshot_names] snapshot registers in $::env(ECO2_SYNTH), not 160"
}

set lvt      _ASAP7_75t_L
set counters {hit miss late error protocol}

# Synthesis merged miss_counted into the probe's fill_push register, which
# registers the same miss event with the same reset
set counted [dict create hit u_csr.hit_counted miss u_probe.fill_push late u_csr.late_counted \
                         error u_csr.error_counted]

# ----------------------------------------------------------------------------
# Snapshot decode
# ----------------------------------------------------------------------------

# Every register keeps its value on QN inverted, so the QN nets give the
# inverse of each bit. The core reset is QN of its synchronizer's second
# stage, and its inverse is tapped from the reset tree nearest the CSR.
set csr   [register u_csr.enable]
set rst_n [eco_edit_tap [inverted u_core_reset.stage2_n] 1 $csr]

set word_low [eco_edit_gate AND5x1$lvt u_csr.snapshot_word_low [list \
  A [inverted u_csr.write_word\[0\]] B [inverted u_csr.write_word\[1\]] C [inverted u_csr.write_word\[2\]] \
  D [inverted u_csr.write_word\[3\]] E [inverted u_csr.write_word\[4\]] Y ""]]
set word_high [eco_edit_gate AND5x1$lvt u_csr.snapshot_word_high [list \
  A [inverted u_csr.write_word\[5\]] B [inverted u_csr.write_word\[6\]] C [inverted u_csr.write_word\[7\]] \
  D [inverted u_csr.write_word\[8\]] E [inverted u_csr.write_word\[9\]] Y ""]]
set request [eco_edit_gate NOR3x1$lvt u_csr.snapshot_request [list \
  A [inverted u_csr.write_strobe] B [inverted u_csr.write_bytes\[0\]] C [inverted u_csr.write_value\[1\]] Y ""]]
set apply [eco_edit_gate AND3x1$lvt u_csr.snapshot_apply [list \
  A $request B [inverted u_csr.strobe_seen] C $rst_n Y ""]]
set snapshot_n [eco_edit_gate NAND3x1$lvt u_csr.snapshot_n [list A $word_low B $word_high C $apply Y ""]]

# A snapshot register holds unless a snapshot or a core reset comes
set hold_n [eco_edit_gate NAND2x1$lvt u_csr.snapshot_hold_n [list A $snapshot_n B $rst_n Y ""]]

# ----------------------------------------------------------------------------
# Restart values
# ----------------------------------------------------------------------------

# Bit 0 of each counter restarts at its own event, and PROTOCOL_COUNT at
# {&protocol_counted, ^protocol_counted}
set restart [dict create]
dict for {counter event} $counted {
  dict set restart $counter 0 [eco_edit_gate NOR2x1$lvt u_csr.${counter}_restart_0 [list \
    A $snapshot_n B [inverted $event] Y ""]]
}
set parity_n [eco_edit_gate XNOR2x1$lvt u_csr.protocol_parity_n [list \
  A [inverted u_csr.protocol_counted\[0\]] B [inverted u_csr.protocol_counted\[1\]] Y ""]]
dict set restart protocol 0 [eco_edit_gate NOR2x1$lvt u_csr.protocol_restart_0 [list \
  A $snapshot_n B $parity_n Y ""]]
dict set restart protocol 1 [eco_edit_gate NOR3x1$lvt u_csr.protocol_restart_1 [list \
  A $snapshot_n B [inverted u_csr.protocol_counted\[0\]] C [inverted u_csr.protocol_counted\[1\]] Y ""]]

# ----------------------------------------------------------------------------
# Counters and snapshot registers
# ----------------------------------------------------------------------------

# One gate ahead of each counter flip-flop keeps the incrementer's next
# value unless a snapshot comes. The snapshot register's multiplexer loads
# the counter on a snapshot, holds otherwise and clears on a core reset.
set snapshot_flops {}
foreach counter $counters {
  for {set bit 0} {$bit < 32} {incr bit} {
    set flop [register u_csr.${counter}_count\[$bit\]]
    set data [$flop findITerm D]
    if {[dict exists $restart $counter $bit]} {
      eco_edit_insert $data AO21x1$lvt u_csr.${counter}_count_next_$bit A2 \
        [list A1 $snapshot_n B [dict get $restart $counter $bit] Y ""]
    } else {
      eco_edit_insert $data AND2x2$lvt u_csr.${counter}_count_next_$bit A [list B $snapshot_n Y ""]
    }

    set name  [dict get $snapshot_names u_csr.${counter}_snapshot\[$bit\]]
    set value [eco_edit_net u_csr.${counter}_snapshot_n_$bit]
    eco_edit_gate SDFHx1$lvt $name [list QN $value]
    set load [eco_edit_gate OAI22x1$lvt u_csr.${counter}_snapshot_load_$bit [list \
      A1 $snapshot_n A2 [eco_edit_pin_net $flop QN] B1 $hold_n B2 $value Y ""]]
    set new_flop [eco_edit_inst $name]
    [$new_flop findITerm D] connect $load
    dict set snapshot_value $counter $bit $value
    lappend snapshot_flops [list $new_flop $flop]
  }
}

# ----------------------------------------------------------------------------
# Read multiplexer
# ----------------------------------------------------------------------------

# Word selects of the accepting read, active low: words 0x00A to 0x00E for
# the snapshots and 0x009 for CAPABILITY bit 24. Each includes the read
# ready, the address valid and the lite reset that already gate the load of
# s_axil_rdata, so a select reaches the data only on that load.
set read  [register u_csr.s_axil_rdata\[0\]]
set lite_reset [eco_edit_tap [inverted u_lite_reset.stage2_n] 0 $read]
set valid [eco_edit_tap [eco_edit_port_net s_axil_arvalid] 0 $read]
for {set bit 2} {$bit < 12} {incr bit} {
  set address($bit) [eco_edit_tap [eco_edit_port_net s_axil_araddr\[$bit\]] 0 $read]
}

set upper [eco_edit_gate OR4x1$lvt u_csr.read_word_upper [list \
  A $address(6) B $address(7) C $address(8) D $address(9) Y ""]]
set top [eco_edit_gate OR4x1$lvt u_csr.read_word_top [list \
  A $address(10) B $address(11) C [inverted u_csr.s_axil_arready] D $lite_reset Y ""]]
set low [eco_edit_gate NOR2x1$lvt u_csr.read_word_low [list A $upper B $top Y ""]]
set accept [eco_edit_gate AND2x2$lvt u_csr.read_snapshot_accept [list A $low B $valid Y ""]]
foreach bit {2 3 4} {
  set address_n($bit) [eco_edit_gate INVx1$lvt u_csr.read_address_n_$bit [list A $address($bit) Y ""]]
}
set group(2) [eco_edit_gate AND3x1$lvt u_csr.read_word_group_2 [list A $accept B $address(5) C $address_n(4) Y ""]]
set group(3) [eco_edit_gate AND3x1$lvt u_csr.read_word_group_3 [list A $accept B $address(5) C $address(4) Y ""]]
foreach {word group_bits bit_3 bit_2} {
   9 2 address_n address
  10 2 address   address_n
  11 2 address   address
  12 3 address_n address_n
  13 3 address_n address
  14 3 address   address_n
} {
  set select($word) [eco_edit_gate NAND3x1$lvt u_csr.read_select_n_$word [list \
    A $group($group_bits) B [set ${bit_3}(3)] C [set ${bit_2}(2)] Y ""]]
}

# Each data bit ORs the selected snapshot into the next s_axil_rdata, which
# the existing multiplexer leaves zero for those words
for {set bit 0} {$bit < 32} {incr bit} {
  set first [eco_edit_gate OA222x2$lvt u_csr.read_snapshot_first_n_$bit [list \
    A1 $select(10) A2 [dict get $snapshot_value hit $bit] \
    B1 $select(11) B2 [dict get $snapshot_value miss $bit] \
    C1 $select(12) C2 [dict get $snapshot_value late $bit] Y ""]]
  if {$bit == 24} {
    set second [eco_edit_gate OA221x2$lvt u_csr.read_snapshot_second_n_$bit [list \
      A1 $select(13) A2 [dict get $snapshot_value error $bit] \
      B1 $select(14) B2 [dict get $snapshot_value protocol $bit] C $select(9) Y ""]]
  } else {
    set second [eco_edit_gate OA22x2$lvt u_csr.read_snapshot_second_n_$bit [list \
      A1 $select(13) A2 [dict get $snapshot_value error $bit] \
      B1 $select(14) B2 [dict get $snapshot_value protocol $bit] Y ""]]
  }
  set word [eco_edit_gate NAND2x1$lvt u_csr.read_snapshot_$bit [list A $first B $second Y ""]]
  eco_edit_insert [[register u_csr.s_axil_rdata\[$bit\]] findITerm D] OR2x2$lvt u_csr.read_data_next_$bit A \
    [list B $word Y ""]
}

# The snapshot words answer OKAY
set snapshot_word_n [eco_edit_gate AND5x1$lvt u_csr.read_snapshot_word_n [list \
  A $select(10) B $select(11) C $select(12) D $select(13) E $select(14) Y ""]]
eco_edit_insert [[register u_csr.s_axil_rresp\[1\]] findITerm D] AND2x2$lvt u_csr.read_response_next A \
  [list B $snapshot_word_n Y ""]

# ----------------------------------------------------------------------------
# Write response
# ----------------------------------------------------------------------------

# A write to words 0x00A to 0x00E answers OKAY and changes nothing
set response [register u_csr.s_axil_bresp\[1\]]
for {set bit 2} {$bit < 12} {incr bit} {
  set write_address($bit) [eco_edit_tap [eco_edit_port_net s_axil_awaddr\[$bit\]] 0 $response]
}
set write_upper [eco_edit_gate OR4x1$lvt u_csr.write_word_upper [list \
  A $write_address(6) B $write_address(7) C $write_address(8) D $write_address(9) Y ""]]
set write_top [eco_edit_gate OR3x1$lvt u_csr.write_word_top [list \
  A $write_address(10) B $write_address(11) C [inverted u_csr.s_axil_awready] Y ""]]
set write_low [eco_edit_gate NOR2x1$lvt u_csr.write_word_low [list A $write_upper B $write_top Y ""]]
set write_accept [eco_edit_gate AND4x1$lvt u_csr.write_snapshot_accept [list \
  A [eco_edit_tap [eco_edit_port_net s_axil_awvalid] 0 $response] \
  B [eco_edit_tap [eco_edit_port_net s_axil_wvalid] 0 $response] C $write_low D $write_address(5) Y ""]]
set write_pair [eco_edit_gate OR2x2$lvt u_csr.write_word_pair [list A $write_address(4) B $write_address(3) Y ""]]
set write_last_n [eco_edit_gate NAND3x1$lvt u_csr.write_word_last_n [list \
  A $write_address(4) B $write_address(3) C $write_address(2) Y ""]]
set write_mapped_n [eco_edit_gate NAND3x1$lvt u_csr.write_snapshot_word_n [list \
  A $write_accept B $write_pair C $write_last_n Y ""]]
eco_edit_insert [$response findITerm D] AND2x2$lvt u_csr.write_response_next A [list B $write_mapped_n Y ""]

# ----------------------------------------------------------------------------
# Placement beside the loads
# ----------------------------------------------------------------------------

eco_edit_spread $::eco_edit_added 40 24

# The decode nets reach every counter, snapshot and data bit
set buffers 0
foreach net [list $snapshot_n $hold_n $select(10) $select(11) $select(12) $select(13) $select(14)] {
  incr buffers [eco_edit_buffer_tree $net BUFx4f$lvt 12]
}
eco_edit_spread $::eco_edit_added 20 24
utl::report "Snapshot decode buffers: $buffers"

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Each snapshot register joins the leaf clock net of its counter bit, so
# that the load from counter to snapshot sees no skew. A leaf net takes no
# more register loads than the fullest leaf net of the same buffer, and a
# full one passes the register to the nearest leaf net of clk with room.
set leaves [eco_edit_leaf_loads]
set limits [eco_edit_leaf_limits $leaves]
set leaf_nets [dict create]
foreach pair $snapshot_flops {
  lassign $pair flop counter_flop
  set net [eco_edit_clock $flop [$counter_flop getName] leaves $limits]
  dict incr leaf_nets [$net getName]
}
utl::report "Leaf clock nets joined: [dict size $leaf_nets], most loads by buffer: $limits"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The chains on clk take the new flip-flops one at a time, always the
# shortest chain first, so that their lengths stay within one of each other
set lengths [dict create]
set base_report [open $::env(ECO2_SCAN_BASE)]
set report_lines {}
while {[gets $base_report line] >= 0} {
  lappend report_lines $line
  if {[regexp {^(\d+)\s+(\S+)\s+(\d+)} $line -> chain clock length] && $clock eq "clk"} {
    dict set lengths $chain $length
  }
}
close $base_report
set added [dict create]
dict for {chain length} $lengths {
  dict set added $chain 0
}
for {set count 0} {$count < [llength $snapshot_flops]} {incr count} {
  set shortest ""
  dict for {chain length} $lengths {
    if {$shortest eq "" || $length + [dict get $added $chain] < [dict get $lengths $shortest] + [dict get $added $shortest]} {
      set shortest $chain
    }
  }
  dict incr added $shortest
}

# The new flip-flops are cut into runs in order of location, and each run
# goes into its chain beside the run's first flip-flop
set located {}
foreach pair $snapshot_flops {
  set flop [lindex $pair 0]
  lappend located [list $flop {*}[eco_edit_centre $flop]]
}
set located [lsort -integer -index 1 $located]
set start 0
dict for {chain count} $added {
  set run [lsort -integer -index 2 [lrange $located $start [expr {$start + $count - 1}]]]
  set target [eco_edit_chain_insert $chain [lmap item $run {lindex $item 0}]]
  utl::report "Scan chain $chain: $count flip-flops ahead of [$target getName]"
  incr start $count
}

set enable_flops [eco_edit_scan_enable_nets]
set enable_added [dict create]
foreach pair $snapshot_flops {
  eco_edit_scan_enable [lindex $pair 0] $enable_flops enable_added 4
}
utl::report "Scan enable nets joined: [dict size $enable_added]"

# ----------------------------------------------------------------------------
# Legal placement and output
# ----------------------------------------------------------------------------

set_placement_padding -global -left 0 -right 0
set place_args {}
if {[env_var_exists_and_non_empty DETAIL_PLACEMENT_ARGS]} {
  set place_args $::env(DETAIL_PLACEMENT_ARGS)
}
eco_place $snapshot {*}$place_args

# Unchanged nets get their wires back, and changed nets are left for the
# route
set changed [eco2_keep_wires $snapshot $wires]
set stream [open $::env(ECO2_NETS) w]
puts $stream [join [lsort $changed] "\n"]
close $stream
utl::report "Nets changed: [llength $changed]"

# Registers whose cell suffix differs in the patched netlist take its name,
# since equiv pairs registers by their whole name (the counters restarted
# by the snapshot become u_csr.hit_count[5]$_SDFFE_PP0P_). This comes after
# the route's net list, because a renamed cell changes no wire.
set renamed 0
foreach name [eco_edit_netlist_insts $::env(ECO2_SYNTH) {u_csr.*}] {
  regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> base
  set base [string map {\\ {}} $base]
  if {[dict exists $registers $base] && [[dict get $registers $base] getName] ne $name} {
    [dict get $registers $base] rename $name
    incr renamed
  }
}
utl::report "Registers renamed as in the patched netlist: $renamed"

set changes [eco_report_changes $snapshot]
eco2_budget $snapshot $changes ""

set kinds [dict create]
foreach inst $::eco_edit_added {
  dict incr kinds [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
}
utl::report "Cells added by kind: $kinds"

# The chain table of the flow's report, with the new lengths and ends as
# traced
set stream [open $::env(ECO2_SCAN_REPORT) w]
foreach line $report_lines {
  if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+\S+\s+(.*)$} $line -> chain clock length ends]} {
    if {[dict exists $added $chain]} {
      incr length [dict get $added $chain]
      set flops [eco_edit_chain $chain]
      if {[llength $flops] != $length} {
        error "edit: chain $chain traces [llength $flops] flip-flops, not $length"
      }
      set ends "[[lindex $flops 0] getName] [[lindex $flops end] getName]"
    }
    set line [format "%-6d %-10s %7d %-9s %s" $chain $clock $length [expr {$length % 2 ? "inverting" : "true"}] $ends]
  }
  puts $stream $line
}
close $stream

eco_write $::env(ECO_OUT)
