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
read_db $results/2_3_scan.odb
read_sdc constraints/ipf_func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}

# fill bus columns: stage one at the west edge and stage two at the east edge, each flop in the
# row of its bit's pins, with room beside each stage-one flop for its driver
proc bit_of {name} {
  regexp {\[(\d+)\\?\]} $name -> bit
  return $bit
}
proc pin_height {port} {
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc place_column {pattern edge slot} {
  set rows {}
  set placed 0
  foreach inst [$::block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set bit [bit_of [$inst getName]]
    set y [pin_height [format {fbus_in[%d]} $bit]]
    set row [expr {int(($y - $::core_margin) / $::row_height)}]
    set index [expr {[dict exists $rows $row] ? [dict get $rows $row] : 0}]
    dict set rows $row [expr {$index + 1}]
    set width [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
    set offset [expr {1.0 + $index * ($width + $slot)}]
    if {$edge eq "west"} {
      set x [expr {$::core_margin + $offset}]
    } else {
      set x [expr {$::die_width - $::core_margin - $offset - $width}]
    }
    set x [expr {round($x / $::site_width) * $::site_width}]
    set y [expr {$::core_margin + $row * $::row_height}]
    $inst setLocation [expr {int(round($x * $::dbu))}] [expr {int(round($y * $::dbu))}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setPlacementStatus FIRM
    incr placed
  }
  if {!$placed} {
    error "fill bus: no instance matches $pattern"
  }
  puts "fill bus: $placed flops of $pattern at the $edge edge"
}
set driver_width [expr {[[[ord::get_db] findMaster $fbus_driver] getWidth] / double($dbu)}]
place_column $fbus_stage_one west [expr {$driver_width + 0.3}]
place_column $fbus_stage_two east 0.3

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# buffers from the timing-driven passes join the supplies
global_connect

# the columns are legalized with the rest
foreach inst [$block getInsts] {
  if {[string match $fbus_stage_one [$inst getName]] || [string match $fbus_stage_two [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
write_db $results/3_1_place_gp.odb
