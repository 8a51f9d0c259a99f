source flow/config_back.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $results/5_3_eco_placed.odb
set db [ord::get_db]
set block [ord::get_db_block]

# the ECO's nets, whose wires the edit stage took away; the router starts every other net from its release 1.1 wires
set channel [open $results/5_3_eco_nets.txt]
set names [split [string trim [read $channel]] "\n"]
close $channel
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "net $name is missing or still has wires in the placed ECO database"
  }
}

# a neighbour that sign-off's routing check found at an end of line of net19369's new wire on M2 (220.154, 18.513),
# which the obstructions did not hold the router to, is routed again with the ECO's nets
foreach name {_047732_} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "neighbour $name is missing or has no wire"
  }
  odb::dbWire_destroy [$net getWire]
  lappend names $name
}
puts "[llength $names] nets to route"

# a detailed router pass in a new session over a finished route revisits every net and does not converge (the
# first tries of the release 1.2 run). So every other signal net is held while the ECO's nets are routed: it is
# marked special, which the router does not route, and its wire is detached, since the router clears the wires of
# special nets when it writes back. The held wires' shapes near the ECO's guides stand in as obstructions. The
# router takes the pins' access points that the edit stage found, since finding them itself with special nets ends
# in a segmentation fault when it writes them back (updateDbAccessPoints).
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set tech [$db getTech]

# the ECO's guides, widened by a margin, on a grid of 1 um
set grid 1000
set margin 2000
array set window {}
foreach name $names {
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    for {set gx [expr {([$box xMin] - $margin) / $grid}]} {$gx <= ([$box xMax] + $margin) / $grid} {incr gx} {
      for {set gy [expr {([$box yMin] - $margin) / $grid}]} {$gy <= ([$box yMax] + $margin) / $grid} {incr gy} {
        set window($gx,$gy) 1
      }
    }
  }
}
proc in_window {x1 y1 x2 y2} {
  for {set gx [expr {$x1 / $::grid}]} {$gx <= $x2 / $::grid} {incr gx} {
    for {set gy [expr {$y1 / $::grid}]} {$gy <= $y2 / $::grid} {incr gy} {
      if {[info exists ::window($gx,$gy)]} {
        return 1
      }
    }
  }
  return 0
}

# entries and shapes of the held wires
proc wire_total {wires} {
  set entries 0
  set shapes 0
  foreach wire $wires {
    incr entries [$wire length]
    incr shapes [$wire count]
  }
  return "$entries entries, $shapes shapes"
}

# a held wire's segments, vias and patches as boxes; a segment is widened by the net's rule and extended by half
# the width at both ends, which can only over-state it
proc add_box {layer x1 y1 x2 y2} {
  if {![in_window $x1 $y1 $x2 $y2]} {
    return
  }
  lappend ::obstructions [odb::dbObstruction_create $::block $layer $x1 $y1 $x2 $y2]
}
proc add_via {via x y} {
  foreach box [$via getBoxes] {
    add_box [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
      [expr {$y + [$box yMax]}]
  }
}
proc wire_width {net layer} {
  set width [$layer getWidth]
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] > $width} {
      set width [$layer_rule getWidth]
    }
  }
  return $width
}
proc hold_shapes {net decoder} {
  $decoder begin [$net getWire]
  set layer NULL
  set point {}
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set point {}
      }
      4 - 5 {
        set next [lrange [$decoder getPoint] 0 1]
        if {[llength $point] == 2} {
          set half [expr {[wire_width $net $layer] / 2}]
          lassign $point x1 y1
          lassign $next x2 y2
          add_box $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]
        }
        set point $next
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $point x y
        add_via $via $x $y
        if {[[$via getBottomLayer] getName] eq [$layer getName]} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
      }
      8 {
        # the decoder's patch offsets are not readable from Tcl; the router's patches lie within twice the
        # layer's width of their point
        lassign $point x y
        set reach [expr {2 * [$layer getWidth]}]
        add_box $layer [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]
      }
      9 - 10 - 11 {
      }
      12 {
        return
      }
      default {
        error "unknown wire opcode $opcode on [$net getName]"
      }
    }
  }
}

set held {}
set wires {}
set obstructions {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $names [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    hold_shapes $net $decoder
    $wire detach
    lappend wires $wire $net
  }
  $net setSpecial
  $net clearGuides
  lappend held $net
}
set held_wires [dict keys $wires]
set held_before [wire_total $held_wires]
puts "[llength $held] nets held, $held_before; [llength $obstructions] obstructions near the ECO's guides"

file delete $reports/5_3_eco_drc.rpt
detailed_route -no_pin_access -droute_end_iter $route_iterations -output_drc $reports/5_3_eco_drc.rpt -verbose 1
if {![file exists $reports/5_3_eco_drc.rpt]} {
  error "the router wrote no marker report"
}
set antennas [check_antennas -report_file $reports/5_3_eco_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -no_pin_access -droute_end_iter $route_iterations -output_drc $reports/5_3_eco_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/5_3_eco_antennas.rpt]
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach net $held {
  $net clearSpecial
}
dict for {wire net} $wires {
  $wire attach $net
}
set held_after [wire_total $held_wires]
puts "held nets' wire: $held_before before, $held_after after"
if {$held_after ne $held_before} {
  error "the router changed the wires of held nets"
}
if {![design_is_routed -verbose]} {
  error "nets are left unrouted"
}
set antennas [check_antennas -report_file $reports/5_3_eco_antennas_all.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules"
}
write_db $results/5_3_eco.odb
puts "eco route: [drc_markers $reports/5_3_eco_drc.rpt] router markers, $antennas antenna violations"
