source flow/config.tcl

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$results/3_3_place_dp.odb"}]
set limit_pct 28.0
if {![file exists $database]} {
  puts "vt_share: FAIL, no database $database"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]

# taps, fill and decap have no signal pin and are left out of the share
set counts [dict create R 0 L 0 SL 0]
set physical 0
set macros 0
set unread {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unread [$master getName]
  }
}

set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {[llength $unread]} {
  puts "vt_share: FAIL, [llength $unread] cells of no known threshold flavour ([lsort -unique $unread])"
  exit 1
}
if {!$cells} {
  puts "vt_share: FAIL, no standard cells in $database"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set verdict [expr {$share <= $limit_pct ? "pass" : "FAIL"}]
puts [format "vt_share: %s, SLVT %.1f%% of %d cells (limit %.0f%%): %d RVT, %d LVT, %d SLVT; %d taps, fill and decap and %d macros not counted" \
  $verdict $share $cells $limit_pct [dict get $counts R] [dict get $counts L] [dict get $counts SL] $physical $macros]
if {$verdict ne "pass"} {
  exit 1
}
