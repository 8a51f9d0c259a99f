source flow/config_back.tcl
source flow/netlist.tcl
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
source flow/parasitics.tcl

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
# the scan enable's tree is repaired on the route's parasitics too, with the scan enable free. Nets within 10% of the
# slew limit get a buffer here: the closing run's worst pin came to 0.2 ps under the limit at the slow corner after
# extraction, on a port buffer's long wire to a scan input, which the routed ECO can only sharpen by threshold voltage
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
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
# the largest delay cell took 81.8 ps from the long path of u_miss_tracker.expiring[10] in the scan-order run. The
# cells are sized on placement parasitics, as the scan-input step does: estimating from the global route between
# insertions stopped the stage on EST-0104 (inconsistent parasitics state).
source flow/hold_branch.tcl
global_route -start_incremental
lift_short_branches $hold_margin $route_setup_margin 85.0 [expr {$hold_margin + 10.0}] 6 {estimate_parasitics -placement}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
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

# the scan inputs are lifted in the functional mode with the scan enable free: in the shift mode the timer takes the
# clock gates' test enable as a constant and blocks the clock behind them, so the scan inputs of gated flops, the
# first flops of chains 3 and 4 among them, have no hold check there
read_sdc constraints/ipf_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# a scan input that repair leaves under the margin gets a delay cell of its own in front of it, the smallest that
# lifts it to the margin and the expected fall to extraction, placed at its flop; only that input's connection moves
set si_hold_target [expr {$hold_margin + 10.0}]
# a scan input fed straight from a port, through its port buffer alone, is held to a larger target: in the closing
# run the first flop of chain 9 left this stage over the margin and fell more than 20 ps to extraction, since the
# port's input delay follows the mean clock arrival while that flop's own arrival came later
set si_port_target [expr {$hold_margin + 30.0}]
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
# the scan input that each scan_in port reaches, through its port buffer alone
proc port_fed_si {} {
  set pins {}
  foreach port [get_ports scan_in*] {
    set found 0
    foreach path [find_timing_paths -from $port -path_delay min -group_path_count 10 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[regexp {/SI$} [get_full_name $pin]]} {
        lappend pins $pin
        incr found
      }
    }
    if {$found != 1} {
      error "[get_full_name $port] reaches $found scan inputs, not one"
    }
  }
  return $pins
}
global_route -start_incremental
# every scan input to lift, with its target
set targets [dict create]
foreach pin [si_hold_ends $hold_margin] {
  dict set targets [get_full_name $pin] [list $pin $si_hold_target]
}
set port_fed [port_fed_si]
set port_short 0
foreach pin $port_fed {
  if {[get_property $pin slack_min] < $si_port_target} {
    dict set targets [get_full_name $pin] [list $pin $si_port_target]
    incr port_short
  }
}
puts [format "scan inputs fed from a port: %d, %d under %.1f ps" [llength $port_fed] $port_short $si_port_target]
# a delay cell at each scan input, then the next larger cell wherever one falls short; an input that the largest
# cell leaves short gets a second one in front of it, and so on for three rounds
set si_hold_cells {}
set short {}
dict for {name value} $targets {
  lassign $value pin target
  lappend short [list $pin $pin $target 0.0]
}
for {set round 0} {$round < 3 && [llength $short]} {incr round} {
  lassign [lift_hold $short si_hold -Inf {estimate_parasitics -placement}] cells short
  lappend si_hold_cells {*}$cells
}
puts [format "scan input delay cells: %d, %d inputs still under their target" [expr {[llength $si_hold_cells] / 2}] \
  [llength $short]]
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
