# usage: FLOW_DIR=folder openroad -no_init -exit scripts/grid_timing.tcl
# setup and hold of each mode at the slow and fast corners on global-route parasitics, for the comparison of the
# timing with and without the macro row's extra grid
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
read_db $results/5_1_grt.odb
set ::clock_tree_built 1
read_sdc constraints/ipf_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations
estimate_parasitics -global_routing

foreach mode $modes {
  read_sdc constraints/ipf_$mode.sdc
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    set slacks {}
    foreach side {max min} {
      set worst Inf
      foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      lappend slacks $worst
    }
    puts [format "grid timing: %s %s setup %.1f ps hold %.1f ps" $mode $corner {*}$slacks]
  }
}
