# ============================================================================
# eco_touch_many.tcl
# Frozen copy with a tenth of its cells resized or moved
# ============================================================================

read_db $::env(FAULT_IN)

set block [ord::get_db_block]
set db    [ord::get_db]
set site  [[[lindex [$block getRows] 0] getSite] getWidth]

# Every tenth cell, alternately given another drive strength of its kind or
# shifted by one site
set resized 0
set moved   0
set index   0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    continue
  }
  incr index
  if {$index % 10 != 0} {
    continue
  }
  set done 0
  if {$index % 20 == 0 && [regexp {^(.*x)([0-9p]+)(_ASAP7_75t_\w+)$} $name -> kind size flavor]} {
    foreach other {1 2 3 4 5 6 8 10 12 16 1p5 p33 p5 p67} {
      set master [$db findMaster ${kind}${other}${flavor}]
      if {$other ne $size && $master ne "NULL" && ![catch {$inst swapMaster $master} done] && $done} {
        incr resized
        break
      }
      set done 0
    }
  }
  if {!$done} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site}] $y
    incr moved
  }
}
puts "resized $resized and moved $moved of $index cells"

write_db $::env(FAULT_OUT)
