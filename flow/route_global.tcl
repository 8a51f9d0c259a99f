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
repair_design

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
# the extracted setup of the last full pass was 40.6 ps worse than these parasitics showed, and the routed
# ECO can only swap threshold voltage, so sizing and buffering are done here with a margin
set route_setup_margin 30
repair_timing -setup -setup_margin $route_setup_margin -repair_tns $setup_repair_percent -verbose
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
read_sdc constraints/ipf_func.sdc
set_propagated_clock [all_clocks]

global_route -start_incremental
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
