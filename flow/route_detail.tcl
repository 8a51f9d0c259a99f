source flow/config_back.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
# one pass of the router: resumed on the full pass's saved round, a second detailed_route took its 5,293
# markers to 10,058 in its first iteration and 10,059 in its second (runs/full_pass.rst)
read_db $results/5_1_grt.odb
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global route"
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
file delete $reports/5_2_route_drc.rpt
# each iteration's markers are written beside the final report, to find where a slow route spends its time
detailed_route -droute_end_iter $route_iterations -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 1 \
  -verbose 1
if {![file exists $reports/5_2_route_drc.rpt]} {
  error "the router wrote no marker report"
}

# ASAP7 has no diode cell, so antennas are repaired by jumpers and routed again
set antennas [check_antennas -report_file $reports/5_2_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -droute_end_iter $route_iterations -output_drc $reports/5_2_route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/5_2_antennas.rpt]
}

if {![design_is_routed -verbose]} {
  error "nets are left unrouted"
}
write_db $results/5_2_route.odb

# extraction drops the router's patches, so it follows the checkpoint
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_2_route.spef

report_design_area
puts "detailed route: [drc_markers $reports/5_2_route_drc.rpt] router markers, $antennas antenna violations"
