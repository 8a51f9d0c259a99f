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
read_db $results/3_2_scan_stitch.odb
read_sdc constraints/ipf_func.sdc
source $platform/setRC.tcl

# clock nets will run on M5, whose resistance is well below the platform's clock estimate
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}

# fill bus: each stage-one flop drives its bit's track through a driver beside it, and an
# inverter left on the track moves beside the stage-two flop at the east end
set driver_master [[ord::get_db] findMaster $fbus_driver]
proc load_terms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
set drivers 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match $fbus_stage_one [$inst getName]]} {
    continue
  }
  regexp {\[(\d+)\\?\]} [$inst getName] -> bit
  set track [[$inst findITerm QN] getNet]
  set driver [odb::dbInst_create $block $driver_master "u_fill_bus.track_driver_$bit"]
  set driven [odb::dbNet_create $block "u_fill_bus.track_$bit"]
  foreach iterm [load_terms $track] {
    if {[[$iterm getMTerm] getName] ne "SI"} {
      $iterm disconnect
      $iterm connect $driven
    }
  }
  [$driver findITerm A] connect $track
  [$driver findITerm Y] connect $driven
  set box [$inst getBBox]
  $driver setOrient [$inst getOrient]
  $driver setLocation [expr {[$box xMax] + int(0.108 * $dbu)}] [$box yMin]
  $driver setPlacementStatus PLACED
  incr drivers

  foreach iterm [load_terms $driven] {
    set load [$iterm getInst]
    if {![string match INV* [[$load getMaster] getName]]} {
      continue
    }
    foreach target [load_terms [[$load findITerm Y] getNet]] {
      set flop [$target getInst]
      if {[string match $fbus_stage_two [$flop getName]]} {
        set box [$flop getBBox]
        set width [[$load getMaster] getWidth]
        $load setOrient [$flop getOrient]
        $load setLocation [expr {[$box xMin] - $width - int(0.108 * $dbu)}] [$box yMin]
        $load setPlacementStatus PLACED
        incr moved
        break
      }
    }
  }
}
puts "fill bus: $drivers track drivers placed, $moved inverters moved to the east column"
global_connect

estimate_parasitics -placement
repair_design

# setup repair by sizing, Vt swaps and buffering; SLVT cells come in only here, on failing paths
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# repair buffers join the supplies too
global_connect
estimate_parasitics -placement

report_design_area
write_db $results/3_3_place_dp.odb

# cells by unit and by threshold voltage; abc's gates keep no unit, so they count under the top
set units {}
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set unit [expr {[regexp {^([^.]+)\.} $name -> prefix] ? [regsub {\[\d+\]} $prefix {}] : "ipf"}]
  dict incr units $unit
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set channel [open $reports/3_place_cells.rpt w]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts $channel [format "%-20s %7d" $unit $count]
}
set logic [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours {
  puts $channel [format "%-20s %7d  %.1f%%" "vt $flavour" $count [expr {100.0 * $count / $logic}]]
}
close $channel

# timing at the slow corner, mode by mode
set scan_enable [get_ports scan_en]
foreach mode $modes {
  unset_case_analysis $scan_enable
  read_sdc constraints/ipf_$mode.sdc
  set file $reports/3_place_$mode.rpt
  report_worst_slack -max > $file
  report_tns >> $file
  report_worst_slack -min >> $file
  report_checks -path_delay max -group_path_count 10 -format end >> $file
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $file
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps at the slow corner" $mode $worst $total]
}
