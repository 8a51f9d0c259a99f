source flow/config.tcl
set_thread_count $threads

source $platform/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $results/1_synth.v
link_design $design

# die and rows
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc snap {value pitch {offset 0.0}} {
  return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}

# macro row, west to east
set ways {}
set age {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[regexp {g_way\\?\[(\d+)\\?\]} [$inst getName] -> way]} {
    dict set ways $way $inst
  } elseif {[$master getName] eq "fakeram7_256x32"} {
    set age $inst
  }
}
if {[dict size $ways] != 8 || $age eq ""} {
  error "macro row: found ways [lsort -integer [dict keys $ways]] and age '$age'"
}

# even ways face east, odd ways west, and the age macro faces the centre channel west of it
set row {}
foreach {way gap} {0 channel 1 back 2 channel 3 channel} {
  lappend row [dict get $ways $way] [expr {$way % 2 ? "R0" : "MY"}] $gap
}
lappend row $age R0 back
foreach {way gap} {4 channel 5 back 6 channel 7 end} {
  lappend row [dict get $ways $way] [expr {$way % 2 ? "R0" : "MY"}] $gap
}
set row_width 0.0
foreach {inst orientation gap} $row {
  set row_width [expr {$row_width + [[$inst getMaster] getWidth] / double($dbu)}]
  if {$gap eq "channel"} {
    set row_width [expr {$row_width + $pair_channel}]
  } elseif {$gap eq "back"} {
    set row_width [expr {$row_width + $back_gap}]
  }
}
set x [expr {($die_width - $row_width) / 2.0}]
set back_gaps {}
foreach {inst orientation gap} $row {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set left [snap $x $site_width]
  place_macro -macro_name [$inst getName] -location [list $left $macro_row_y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width}]
  if {$gap eq "channel"} {
    set x [expr {$x + $pair_channel}]
  } elseif {$gap eq "back"} {
    lappend back_gaps [list [expr {$left + $width}] [expr {$x + $back_gap}]]
    set x [expr {$x + $back_gap}]
  }
}
set macro_top [expr {$macro_row_y + 42.0}]
puts "macro row: [format %.2f $row_width] um, ends at [format %.2f [expr {($die_width - $row_width) / 2.0}]] um from each edge"

# keep-outs: the back-to-back gaps hold no cells, and rows beside macros keep a halo
foreach gap $back_gaps {
  lassign $gap left right
  set blockage [odb::dbBlockage_create $block \
    [expr {int(round($left * $dbu))}] [expr {int(round($macro_row_y * $dbu))}] \
    [expr {int(round($right * $dbu))}] [expr {int(round($macro_top * $dbu))}]]
}
cut_rows -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 2.0

# pins: a horizontal layer on the west and east edges, M5 on the north and south edges
suppress_message PPL 70
proc place_edge_pin {name layer x y} {
  if {$layer eq "M5"} {
    set size [list 0.024 $::pin_depth]
  } else {
    set size [list $::pin_depth [expr {$layer eq "M4" ? 0.024 : 0.032}]]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary -placed_status
}

proc ports_named {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc interface_ports {prefix} {
  set names [concat [ports_named ${prefix}valid] [ports_named ${prefix}ready] [ports_named ${prefix}req] \
    [ports_named ${prefix}write] [ports_named ${prefix}ack] [ports_named ${prefix}err]]
  foreach name [ports_named ${prefix}*] {
    if {$name ni $names} {
      lappend names $name
    }
  }
  return $names
}

proc place_edge {names y lower upper} {
  set step [expr {($upper - $lower) / max(1, [llength $names] - 1)}]
  set x $lower
  foreach name $names {
    place_edge_pin $name M5 [snap $x 0.048 0.012] $y
    set x [expr {$x + $step}]
  }
}

set north [concat [interface_ports miss_] [interface_ports fill_] clk rst_n [interface_ports fetch_] [interface_ports pf_]]
# the register port's clock and reset stand between the scan pins and the port's other pins, once each
set south [concat [interface_ports scan_] reg_clk reg_rst_n [lsearch -all -inline -not -regexp [interface_ports reg_] {^reg_(clk|rst_n)$}]]
foreach {side names} [list north $north south $south] {
  set duplicates [expr {[llength $names] - [llength [lsort -unique $names]]}]
  if {$duplicates} {
    error "$duplicates $side pins listed twice"
  }
}
place_edge $north $die_height 4.0 [expr {$die_width - 4.0}]
place_edge $south 0.0 8.0 [expr {$die_width - 8.0}]

# fill bus: bit i at one height on both edges, bits 0 to 299 above the macro row and the rest below it
set bits [llength [ports_named fbus_in*]]
set band_bits [expr {$bits / 2}]
set bus_height [expr {$band_bits * $fbus_pitch / 2.0}]
set north_top [expr {($macro_top + $core_top) / 2.0 + $bus_height / 2.0}]
set south_top [expr {($core_margin + $macro_row_y) / 2.0 + $bus_height / 2.0}]
for {set bit 0} {$bit < $bits} {incr bit} {
  set top [expr {$bit < $band_bits ? $north_top : $south_top}]
  set y [expr {$top - ($bit % $band_bits) * $fbus_pitch / 2.0}]
  if {$bit % 2} {
    set layer M6
    set y [snap $y 0.064 0.016]
  } else {
    set layer M4
    set y [snap $y 0.048 0.012]
  }
  place_edge_pin "fbus_in\[$bit\]" $layer 0.0 $y
  place_edge_pin "fbus_out\[$bit\]" $layer $die_width $y
}

# every port is placed
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

report_design_area
write_db $results/2_1_floorplan.odb
