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
read_db $results/5_2_route.odb

# a resized cell loses its nets' parasitics, so they are read again after each change of cells
proc annotate_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::results/5_2_route.spef
  }
}
annotate_parasitics
set ::clock_tree_built 1
read_sdc constraints/ipf_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set block [ord::get_db_block]
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]

set file $reports/5_3_eco.rpt
report_worst_slack -max > $file
report_tns >> $file
report_worst_slack -min >> $file
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "before the ECO: setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]

# placement and connections of every instance before the skew step and the repairs; a change of threshold voltage
# keeps the layout, so it is no change here
proc instance_state {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
  return [list $footprint {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before {}
set status {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
  dict set status [$inst getName] [$inst getPlacementStatus]
}
set connections {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# every change from here on is routed again incrementally
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# on the routed database clock skew is mended by threshold voltage alone: the flavours of a cell share one
# layout, so that a swap needs no new wires; the margin is for the final extraction
source flow/skew_step.tcl
balance_skew 75.0 {vt} annotate_parasitics $file

# setup is repaired by threshold voltage alone, for the same reason; sizing and buffering were done on
# global-route parasitics ahead of detailed routing
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_percent -sequence vt_swap \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose
set_dont_use $slvt_cells
unset_dont_use [get_lib_cells $hold_delay_cells]

# hold needs delay cells, whose nets the router must then add to the finished route, so only a violation
# of the constraints' own uncertainty is repaired here
repair_timing -hold -hold_margin 0 -verbose

# shift paths are repaired in their own mode: freeing scan_en in the functional constraints would
# also time it against the core clock, and its setup there stops the hold repair
read_sdc constraints/ipf_shift.sdc
repair_timing -hold -hold_margin 0 -verbose
read_sdc constraints/ipf_func.sdc

# only new and resized cells move; the others are locked around legalization
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [instance_state $inst]} {
    lappend touched $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
global_connect

# wires of every net whose pins changed or moved are rerouted
set rerouted {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $connections [$net getName]] ||
      [dict get $connections [$net getName]] ne [net_pins $net])} {
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] instances new or changed, [dict size $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt

set route_options [list -droute_end_iter $route_iterations \
  -output_drc $reports/5_3_route_drc.rpt -verbose 1]
if {[dict size $rerouted]} {
  detailed_route {*}$route_options
}
set antennas [check_antennas -report_file $reports/5_3_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route {*}$route_options
  set antennas [check_antennas -report_file $reports/5_3_antennas.rpt]
}
if {![design_is_routed -verbose]} {
  error "nets are left unrouted after the ECO"
}
check_placement -verbose
write_db $results/5_3_eco.odb

puts "eco: [drc_markers $reports/5_3_route_drc.rpt] router markers, $antennas antenna violations"
