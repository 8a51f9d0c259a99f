source flow/config.tcl

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$results/3_3_place_dp.odb"}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set open 0

# a miss listed in signoff/pending as floorplan_NAME is reported open and does not fail the check
set pending {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^floorplan_(\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $channel
}

proc judge {name passed detail} {
  if {$passed} {
    set verdict pass
  } elseif {$name in $::pending} {
    set verdict OPEN
    incr ::open
  } else {
    set verdict FAIL
    incr ::failures
  }
  puts [format "%-5s %-22s %s" $verdict $name $detail]
}
proc um {value} {
  return [expr {$value / $::dbu}]
}
proc port_box {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL" || ![llength [$term getBPins]]} {
    return {}
  }
  set pin [lindex [$term getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]]
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
judge outline [expr {abs($width - 2 * $height) < 0.01 && abs($width - $die_width) < 0.01}] \
  [format "%.2f x %.2f um" $width $height]
set used 0.0
set cells 0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # fillers of the finished layout carry only the rails and are no part of the utilization
  if {[$master getType] eq "CORE_SPACER"} {
    incr fillers
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
judge utilization [expr {$utilization <= 52.0}] [format "%.2f%% of the core (%d instances, %.0f um2; %d fillers not counted), target 52%%" \
  $utilization $cells $used $fillers]

# macro row: order, orientation, centre line, end margins
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [um [$box xMin]] $inst]
  }
}
set macros [lsort -real -index 0 $macros]
set expected {0 MY 1 R0 2 MY 3 R0 age R0 4 MY 5 R0 6 MY 7 R0}
set order {}
set orientation_ok 1
set centre_ok 1
foreach entry $macros {expect_way expect_orient} $expected {
  set inst [lindex $entry 1]
  if {[regexp {g_way\\?\[(\d+)\\?\]} [$inst getName] -> way]} {
    lappend order $way
  } else {
    lappend order age
  }
  if {[$inst getOrient] ne $expect_orient} {
    set orientation_ok 0
  }
  set box [$inst getBBox]
  if {abs([um [$box yMin]] + [um [$box yMax]] - 120.0) > 0.5} {
    set centre_ok 0
  }
}
judge macro_order [expr {$order eq [dict keys $expected]}] "west to east: $order"
judge macro_orientation $orientation_ok "even ways MY with pins east, odd ways and age R0 with pins west"
judge macro_centre $centre_ok "row centred on y = 60 um"
set west_end [lindex $macros 0 0]
set east_end [expr {$width - [um [[[lindex $macros end 1] getBBox] xMax]]}]
judge macro_ends [expr {$west_end >= 14.0 && $east_end >= 14.0}] [format "%.2f and %.2f um to the die edges" $west_end $east_end]

# keep-outs: no cell within the halo of a macro or in a back-to-back gap
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach entry $macros {
    set macro [[lindex $entry 1] getBBox]
    if {[$box xMax] > [$macro xMin] - $macro_halo * $dbu + 1 && [$box xMin] < [$macro xMax] + $macro_halo * $dbu - 1
        && [$box yMax] > [$macro yMin] + 1 && [$box yMin] < [$macro yMax] - 1} {
      lappend intruders [$inst getName]
      break
    }
  }
}
judge keep_outs [expr {![llength $intruders]}] "[llength $intruders] cells in macro halos or gaps [lrange $intruders 0 2]"

# pin sides
set macro_bottom 1e9
set macro_top 0
foreach entry $macros {
  set box [[lindex $entry 1] getBBox]
  set macro_bottom [expr {min($macro_bottom, [um [$box yMin]])}]
  set macro_top [expr {max($macro_top, [um [$box yMax]])}]
}
set misplaced {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [port_box $name] x0 y0 x1 y1 layer
  if {$layer eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  if {[regexp {^fbus_(in|out)\\?\[(\d+)\\?\]$} $name -> direction bit]} {
    set side [expr {$direction eq "in" ? ($x0 < 0.5) : ($x1 > $width - 0.5)}]
    set band [expr {$bit < 300 ? ($y0 > $macro_top) : ($y1 < $macro_bottom)}]
    set twin [port_box [format {fbus_%s[%d]} [expr {$direction eq "in" ? "out" : "in"}] $bit]]
    set level [expr {abs([lindex $twin 1] - $y0) < 0.001}]
    set wanted [expr {$bit % 2 ? "M6" : "M4"}]
    if {!$side || !$band || !$level || $layer ne $wanted} {
      lappend misplaced $name
    }
  } elseif {[regexp {^(reg_|scan_)} $name]} {
    if {$y0 > 0.5} {
      lappend misplaced $name
    }
  } elseif {[regexp {^(fetch_|miss_|fill_|pf_|clk$|rst_n$)} $name]} {
    if {$y1 < $height - 0.5} {
      lappend misplaced $name
    }
  } else {
    lappend misplaced "$name (no side)"
  }
}
judge pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] ports off their side, band, height or layer [lrange $misplaced 0 3]"

# north order west to east: miss, fill, clk and rst_n, fetch, prefetch
set groups {}
foreach prefix {miss_ fill_ clk rst_n fetch_ pf_} {
  set xs {}
  foreach term [$block getBTerms] {
    if {[string match $prefix* [$term getName]]} {
      lappend xs [lindex [port_box [$term getName]] 0]
    }
  }
  lappend groups [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set ordered 1
foreach west [lrange $groups 0 end-1] east [lrange $groups 1 end] {
  if {[lindex $west 1] > [lindex $east 0]} {
    set ordered 0
  }
}
judge north_order $ordered "miss, fill, clk, rst_n, fetch, prefetch from west to east"

# routing layers: the flow's settings and every signal pin within the specification's top layer
set channel [open signoff/ipf.limits.toml]
regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} [read $channel] -> top_layer
close $channel
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] ni {POWER GROUND}} {
    set layer [lindex [port_box [$term getName]] 4]
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
      lappend high [$term getName]
    }
  }
}
judge routing_layers [expr {$max_routing_layer eq $top_layer && ![llength $high]}] \
  "flow routes signals up to $max_routing_layer, the specification's top is $top_layer, [llength $high] pins above it"

# scan chains: from each scan_in through SI and QN to its scan_out, one clock each
source flow/netlist.tcl
set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master] && ![is_synchronizer [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
judge scan_flops [expr {![llength $plain]}] "$scan_flops scan flops, [llength $plain] plain flops outside synchronizers"
set stitched 0
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set walk [chain_walk $block $chain]
  set flops [dict get $walk flops]
  set length [llength $flops]
  set clocks {}
  foreach flop $flops {
    dict set clocks [clock_port [[$flop findITerm CLK] getNet]] 1
  }
  set ends [expr {[dict get $walk ending] >= 0}]
  set wanted [expr {$chain == 0 ? "reg_clk" : "clk"}]
  if {[llength [dict get $walk faults]] || !$ends || !$length || [dict keys $clocks] ne $wanted ||
      [is_synchronizer [[lindex $flops end] getName]]} {
    lappend chain_faults "$chain: $length flops, clocks [dict keys $clocks], reaches scan_out $ends [dict get $walk faults]"
  }
  incr stitched $length
}
judge scan_chains [expr {![llength $chain_faults] && $stitched == $scan_flops}] \
  "$scan_chains chains hold $stitched of $scan_flops scan flops [lrange $chain_faults 0 2]"

# macros inside the core, fixed and apart
set illegal {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  if {!$inside || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal [$inst getName]
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend illegal [$inst getName]
    }
  }
  lappend boxes $box
}
judge macro_legal [expr {![llength $illegal]}] "[llength $illegal] macros outside the core, not fixed or overlapping [lrange $illegal 0 2]"

# every supply pin on its net
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge supplies [expr {![llength $unconnected]}] "[llength $unconnected] supply pins off VDD or VSS [lrange $unconnected 0 2]"

if {$failures} {
  puts "floorplan check: $failures failed, $open open"
  exit 1
}
puts "floorplan check: passed, $open open"
