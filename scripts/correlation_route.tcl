source flow/config_back.tcl
set_thread_count $threads

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$results/5_1_grt.odb"}]
set out $::env(OUT)
set iterations [expr {[info exists ::env(ITERATIONS)] ? $::env(ITERATIONS) : 1}]
file mkdir $out

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $database
if {![grt::have_routes]} {
  error "$database holds no global route"
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -droute_end_iter $iterations -output_drc $out/route_drc.rpt -verbose 1
write_db $out/route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
puts "correlation route: [drc_markers $out/route_drc.rpt] router markers after $iterations iterations"
