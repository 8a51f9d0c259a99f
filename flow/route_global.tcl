source flow/config_back.tcl
set_thread_count $threads

source $platform/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $results/4_3_skew.odb
set ::clock_tree_built 1
read_sdc constraints/ipf_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set block [ord::get_db_block]
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}

# layers and their capacity
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $reports/5_1_congestion.rpt -verbose

# repair from global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
# the scan enable's tree is repaired on the route's parasitics too, with the scan enable free
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
# the extracted setup of the last full pass was 40.6 ps worse than these parasitics showed, and the routed
# ECO can only swap threshold voltage, so sizing and buffering are done here with a margin
set route_setup_margin 30
repair_timing -setup -setup_margin $route_setup_margin -repair_tns $setup_repair_percent -verbose
# the kit's delay cells, barred with the other small cells, are freed for hold repair as in the hold stage
unset_dont_use [get_lib_cells $hold_delay_cells]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports scan_en]

# the worst hold paths here run from a flop's output straight to the next scan input (+7.5 ps in the last run), and
# the worst hold fell 9.4 ps from these parasitics to extraction in the full pass; the routed ECO cannot slow their
# launch flops by threshold voltage, and the functional repair above stops on the scan enables, so they are
# repaired in the shift mode, where their setup is free
read_sdc constraints/ipf_shift.sdc
set_propagated_clock [all_clocks]
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin -verbose

# a scan input that repair leaves under the margin gets a delay cell of its own in front of it, the smallest that
# lifts it to the margin and the expected fall to extraction, placed at its flop; only that input's connection moves
set si_hold_target [expr {$hold_margin + 10.0}]
proc si_hold_ends {limit} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $limit] {
    set pin [get_property $path endpoint]
    if {[regexp {/SI$} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}
global_route -start_incremental
set si_hold_cells {}
set units [$block getDbUnitsPerMicron]
foreach pin [si_hold_ends $hold_margin] {
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  insert_buffer -buffer_cell [lindex [get_lib_cells [lindex $hold_delay_cells 0]] 0] -load_pins $pin \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name si_hold_[expr {[llength $si_hold_cells] / 2}]
  # the new cell is the driver of the scan input's net
  set buffer ""
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [[$iterm getInst] getName]
    }
  }
  if {![string match si_hold_* $buffer]} {
    error "no delay cell drives [get_full_name $pin] after its insertion"
  }
  lappend si_hold_cells $buffer $pin
}
# the next delay cell replaces one that falls short
foreach pattern [lrange $hold_delay_cells 1 end] {
  estimate_parasitics -placement
  set short {}
  foreach {buffer pin} $si_hold_cells {
    if {[get_property $pin slack_min] < $si_hold_target} {
      replace_cell $buffer [lindex [get_lib_cells $pattern] 0]
      lappend short $buffer
    }
  }
  if {![llength $short]} {
    break
  }
}
puts [format "scan input delay cells: %d" [expr {[llength $si_hold_cells] / 2}]]
foreach {buffer pin} $si_hold_cells {
  puts [format "  %s %s before %s, hold %.1f ps" $buffer [[[$block findInst $buffer] getMaster] getName] \
    [get_full_name $pin] [get_property $pin slack_min]]
}
read_sdc constraints/ipf_func.sdc
set_propagated_clock [all_clocks]

detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt

# ASAP7 has no diode cell, so antennas are repaired by jumpers
set antennas [check_antennas -report_file $reports/5_1_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  set antennas [check_antennas -report_file $reports/5_1_antennas.rpt]
}
if {$antennas > 0} {
  error "$antennas nets break the antenna rules after repair"
}

check_placement -verbose
global_connect
estimate_parasitics -global_routing
write_db $results/5_1_grt.odb

set file $reports/5_1_grt.rpt
# report_design_area writes to the log only, so the report starts with the slack
report_design_area
report_worst_slack -max > $file
report_tns >> $file
report_worst_slack -min >> $file
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $file
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "func: setup WNS %.1f ps, TNS %.1f ps from global-route parasitics" $worst $total]
