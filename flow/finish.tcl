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
read_db $results/5_3_eco.odb
set block [ord::get_db_block]

# fill cells carry only the rails, so they go in after routing
filler_placement $fill_cells
check_placement -verbose
global_connect

# the bump landings are the supply pins, which the abstract must mark as such
foreach {name type} {VDD POWER VSS GROUND} {
  [$block findBTerm $name] setSigType $type
}

# final checks
if {![design_is_routed -verbose]} {
  error "nets are left unrouted"
}
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $results/final.odb
write_def $results/final.def

# timing on extracted parasitics at both corners, after the checkpoint since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef
set ::clock_tree_built 1
read_sdc constraints/ipf_func.sdc
set_propagated_clock [all_clocks]

# report_design_area writes to the log only, so the report starts with the slack
set file $reports/final.rpt
report_design_area
report_worst_slack -max > $file
report_tns >> $file
report_worst_slack -min >> $file
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $file
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $file
report_checks -path_delay min -scenes slow -group_path_count 5 -format end >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
# report_cell_usage takes no redirection, so the cell count has a file of its own
report_cell_usage -file $reports/final_cells.rpt
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "func: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps on extracted parasitics" $worst $total $hold]
