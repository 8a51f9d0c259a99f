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
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/ipf_func.sdc
set_propagated_clock [all_clocks]
source flow/parasitics.tcl

foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}

source flow/netlist.tcl

# synchronizer stages together, before the trial route: a first stage that lies farther than the reach from its
# next stage moves beside it (flow/synchronizers.tcl)
source flow/synchronizers.tcl
set file $reports/4_3_skew.rpt
file delete $file
gather_synchronizers $synchronizer_reach $file
check_synchronizers $synchronizer_reach

# a trial global route, for its parasitics only
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $congestion_iterations
estimate_parasitics -global_routing

# clock skew by threshold voltage and size of the tree's drivers. The routed tree of the last full pass read
# 113.3 ps on extracted parasitics where global-route parasitics gave 98.5 ps, so the target leaves room for that
# spread, and the routed ECO then swaps threshold voltage only. Each pass reroutes the changed drivers' nets
# before the parasitics are estimated again. The step has a session of its own because any change of cell made
# outside the resizer's commands stops a later repair_timing in the same session on EST-0104 (inconsistent
# parasitics state).
source flow/skew_step.tcl
set refresh {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -start_incremental
balance_skew 55.0 {vt size} $refresh $file
set port_registers [port_sinks]
balance_ports $port_registers $port_skew_target {vt size} $refresh $file
balance_skew 55.0 {vt size} $refresh $file
repair_clock_slew $clock_slew_target $refresh $file

# the figures after the repairs
balance_skew Inf {} $refresh $file
balance_ports $port_registers Inf {} $refresh $file
detailed_placement
global_route -end_incremental

check_placement -verbose
write_db $results/4_3_skew.odb
