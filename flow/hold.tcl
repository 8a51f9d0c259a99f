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
read_db $results/4_1_cts.odb
set ::clock_tree_built 1
read_sdc constraints/ipf_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# the kit's delay cells are barred with the other small cells, but hold repair needs them: 600 fill-bus
# inputs alone want about 50 ps each at the fast corner
unset_dont_use [get_lib_cells $hold_delay_cells]

# hold at both corners, with the scan enable free so that shift paths are repaired too
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_design_area
write_db $results/4_cts.odb

set file $reports/4_cts.rpt
report_worst_slack -max > $file
report_tns >> $file
report_worst_slack -min >> $file
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $file
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $file
report_checks -path_delay min -scenes slow -group_path_count 5 -format end >> $file
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "func: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $worst $total $hold]
