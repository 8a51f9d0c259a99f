source flow/config_back.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $results/5_1_grt.odb
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global route"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set route_options [list -droute_end_iter $route_iterations \
  -output_drc $reports/5_2_route_drc.rpt -verbose 1]
detailed_route {*}$route_options

# ASAP7 has no diode cell, so antennas are repaired by jumpers and routed again
set antennas [check_antennas -report_file $reports/5_2_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route {*}$route_options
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
