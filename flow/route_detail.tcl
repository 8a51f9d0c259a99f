source flow/config_back.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
# the router works in rounds, each saved with the key of the stage's inputs, so that a stopped run resumes
# from its last round; a round on a routed database keeps the wires and mends its markers
set rounds {1 2 4 8 49}
set checkpoint $results/5_2_route_round.odb
set channel [open $flow_dir/stamps/route.sha]
set key [read $channel]
close $channel
set round 0
if {[file exists $checkpoint] && [file exists $checkpoint.key]} {
  set channel [open $checkpoint.key]
  set saved [read $channel]
  close $channel
  if {[lindex [split $saved "\n"] 0] eq [string trim $key]} {
    set round [lindex [split $saved "\n"] 1]
  }
}
if {$round > 0} {
  puts "detailed route: resuming after round $round from $checkpoint"
  read_db $checkpoint
} else {
  read_db $results/5_1_grt.odb
  if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global route"
  }
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set markers -1
if {$round > 0} {
  set markers [drc_markers $reports/5_2_route_drc.rpt]
}
while {$round < [llength $rounds] && $markers != 0} {
  file delete $reports/5_2_route_drc.rpt
  detailed_route -droute_end_iter [lindex $rounds $round] -output_drc $reports/5_2_route_drc.rpt -verbose 1
  if {![file exists $reports/5_2_route_drc.rpt]} {
    error "the router wrote no marker report"
  }
  set markers [drc_markers $reports/5_2_route_drc.rpt]
  incr round
  write_db $checkpoint
  set channel [open $checkpoint.key w]
  puts $channel [string trim $key]
  puts $channel $round
  close $channel
  puts "detailed route: round $round of [llength $rounds], $markers router markers"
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
