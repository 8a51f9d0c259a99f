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

# neighbours that earlier rounds of this stage found beside the router's markers are routed again too
set neighbours {}
if {[file exists $results/5_3_eco_neighbours.txt]} {
  set channel [open $results/5_3_eco_neighbours.txt]
  set neighbours [split [string trim [read $channel]] "\n"]
  close $channel
}
foreach name $neighbours {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "neighbour $name is missing or has no wire"
  }
  odb::dbWire_destroy [$net getWire]
  lappend names $name
}
puts "[llength $names] nets to route, [llength $neighbours] of them neighbours"

# a detailed router pass in a new session over a finished route revisits every net and does not converge (the
# first tries of the release 1.2 run). So every other signal net is held while the ECO's nets are routed: it is
# marked special, which the router does not route, and its wire is detached, since the router clears the wires of
# special nets when it writes back. The held wires' shapes near the ECO's guides stand in as obstructions. The
# router takes the pins' access points that the edit stage found, since finding them itself with special nets ends
# in a segmentation fault when it writes them back (updateDbAccessPoints).
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# a wire's segments, vias and patches as boxes, each passed to the command given; a segment is widened by the
# net's rule and extended by half the width at both ends, which can only over-state it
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
proc wire_boxes {net wire decoder command} {
  $decoder begin $wire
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
          if {[{*}$command $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                 [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]} {
            return 1
          }
        }
        set point $next
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $point x y
        foreach box [$via getBoxes] {
          if {[{*}$command [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                 [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]} {
            return 1
          }
        }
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
        if {[{*}$command $layer [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] \
               [expr {$y + $reach}]]} {
          return 1
        }
      }
      9 - 10 - 11 {
      }
      12 {
        return 0
      }
      default {
        error "unknown wire opcode $opcode on [$net getName]"
      }
    }
  }
}

# the guides of the nets to route, widened by a margin, on a grid of 1 um; held shapes in the window's new cells
# become obstructions
set grid 1000
set margin 2000
array set window {}
proc widen_window {names} {
  array unset ::fresh
  foreach name $names {
    foreach guide [[$::block findNet $name] getGuides] {
      set box [$guide getBox]
      for {set gx [expr {([$box xMin] - $::margin) / $::grid}]} {$gx <= ([$box xMax] + $::margin) / $::grid} {incr gx} {
        for {set gy [expr {([$box yMin] - $::margin) / $::grid}]} {$gy <= ([$box yMax] + $::margin) / $::grid} \
          {incr gy} {
          if {![info exists ::window($gx,$gy)]} {
            set ::window($gx,$gy) 1
            set ::fresh($gx,$gy) 1
          }
        }
      }
    }
  }
}
proc add_box {layer x1 y1 x2 y2} {
  for {set gx [expr {$x1 / $::grid}]} {$gx <= $x2 / $::grid} {incr gx} {
    for {set gy [expr {$y1 / $::grid}]} {$gy <= $y2 / $::grid} {incr gy} {
      if {[info exists ::fresh($gx,$gy)]} {
        lappend ::boxes [odb::dbObstruction_create $::block $layer $x1 $y1 $x2 $y2]
        return 0
      }
    }
  }
  return 0
}
proc hold_near {decoder} {
  foreach name [dict keys $::held] {
    if {![info exists ::held_wire($name)]} {
      continue
    }
    set ::boxes {}
    wire_boxes [dict get $::held $name] $::held_wire($name) $decoder add_box
    if {[llength $::boxes] > 0} {
      lappend ::held_boxes($name) {*}$::boxes
    }
  }
}

array set routed {}
foreach name $names {
  set routed($name) 1
}
set held {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [info exists routed($name)]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire detach
    set held_wire($name) $wire
    set wire_size($name) "[$wire length] [$wire count]"
  }
  $net setSpecial
  $net clearGuides
  dict set held $name $net
}
set decoder [odb::dbWireDecoder]
widen_window $names
hold_near $decoder
puts "[dict size $held] nets held, [array size held_wire] wires, [array size held_boxes] of them near the guides"

# neighbours: the router cannot move an obstruction, so where it leaves a marker against held shapes, the held nets
# within the marker layer's spacing reach (from the technology LEF) are routed again with the ECO's nets in the next
# round. Choosing every net near the ECO's guides instead took 959 nets, clock nets among them, and the router then
# stalled at 40 markers against the next ring of obstructions.
set tech [$db getTech]
set widest 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set reach [$layer getSpacing]
  foreach rule [$layer getTechLayerSpacingEolRules] {
    set reach [expr {max($reach, [$rule getEolSpace], [$rule getEndToEndSpace], [$rule getEolWithin])}]
  }
  foreach rule [$layer getTechLayerEolKeepOutRules] {
    set reach [expr {max($reach, [$rule getForwardExt], [$rule getSideExt], [$rule getBackwardExt])}]
  }
  set layer_reach([$layer getName]) $reach
  set widest [expr {max($widest, $reach)}]
}
proc marker_boxes {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set markers {}
  foreach line [split $text "\n"] {
    regexp {violation type: (.*)} $line -> type
    regexp {srcs: (.*)} $line -> sources
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $layer $x1 $y1 $x2 $y2]
      puts "marker $type on $layer at ($x1, $y1) - ($x2, $y2): $sources"
    }
  }
  if {[llength $markers] != [drc_markers $file]} {
    error "[drc_markers $file] markers in $file but [llength $markers] boxes read"
  }
  return $markers
}
proc held_beside {marker} {
  lassign $marker layer x1 y1 x2 y2
  set reach [expr {[info exists ::layer_reach($layer)] ? $::layer_reach($layer) : $::widest}]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set x1 [expr {round($x1 * $units) - $reach}]
  set y1 [expr {round($y1 * $units) - $reach}]
  set x2 [expr {round($x2 * $units) + $reach}]
  set y2 [expr {round($y2 * $units) + $reach}]
  set names {}
  foreach name [array names ::held_boxes] {
    foreach obstruction $::held_boxes($name) {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 \
            && $y1 < [$box yMax]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

file delete $reports/5_3_eco_drc.rpt
detailed_route -no_pin_access -droute_end_iter $route_iterations -output_drc $reports/5_3_eco_drc.rpt -verbose 1
if {![file exists $reports/5_3_eco_drc.rpt]} {
  error "the router wrote no marker report"
}
set markers [marker_boxes $reports/5_3_eco_drc.rpt]
puts "[llength $names] nets routed, [llength $markers] markers"

# a new round starts from the placed database, since a second route in one session loses the nets that it frees
# (DRT-0053)
if {[llength $markers] > 0} {
  set found {}
  foreach marker $markers {
    set beside [held_beside $marker]
    if {[llength $beside] == 0} {
      error "no held net beside the marker $marker"
    }
    foreach name $beside {
      if {[lsearch -exact $found $name] < 0} {
        lappend found $name
        puts "neighbour $name"
      }
    }
  }
  set channel [open $results/5_3_eco_neighbours.txt a]
  puts $channel [join $found "\n"]
  close $channel
  puts "eco route: [llength $found] neighbours for the next round"
  exit 0
}

set antennas [check_antennas -report_file $reports/5_3_eco_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -no_pin_access -droute_end_iter $route_iterations -output_drc $reports/5_3_eco_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/5_3_eco_antennas.rpt]
}
foreach name [array names held_boxes] {
  foreach obstruction $held_boxes($name) {
    odb::dbObstruction_destroy $obstruction
  }
}
dict for {name net} $held {
  $net clearSpecial
  if {[info exists held_wire($name)]} {
    $held_wire($name) attach $net
    set wire [$net getWire]
    if {"[$wire length] [$wire count]" ne $wire_size($name)} {
      error "the router changed the wire of held net $name"
    }
  }
}
puts "[array size held_wire] held wires unchanged"
if {![design_is_routed -verbose]} {
  error "nets are left unrouted"
}
set antennas [check_antennas -report_file $reports/5_3_eco_antennas_all.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules"
}
set markers [drc_markers $reports/5_3_eco_drc.rpt]
puts "eco route: $markers router markers, $antennas antenna violations"
if {$markers > 0} {
  error "the router left $markers markers"
}
write_db $results/5_3_eco.odb
