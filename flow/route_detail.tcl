source flow/config_back.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
# the router works in rounds, each saved with the key of the routing's inputs, so that a stopped run resumes
# from its last round; a round on a routed database keeps the wires and mends their markers, but its first
# iteration visits every net again, so after two short rounds the rest is one
set rounds {1 2}
set checkpoint $results/5_2_route_round.odb
proc routing_key {text} {
  set lines {}
  foreach line [split [string trim $text] "\n"] {
    if {![string match {*flow/route_detail.tcl} $line]} {
      lappend lines $line
    }
  }
  return [join $lines "\n"]
}
set channel [open $flow_dir/stamps/route.sha]
set key [routing_key [read $channel]]
close $channel
set round 0
set markers -1
if {[file exists $checkpoint] && [file exists $checkpoint.key]} {
  set channel [open $checkpoint.key]
  set saved [split [string trim [read $channel]] "\n"]
  close $channel
  if {[routing_key [join [lrange $saved 0 end-1] "\n"]] eq $key} {
    lassign [lindex $saved end] round markers
  }
}
if {$round > 0} {
  puts "detailed route: resuming after round $round ($markers markers) from $checkpoint"
  read_db $checkpoint
} else {
  read_db $results/5_1_grt.odb
  if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global route"
  }
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {$markers eq ""} {
  set markers -1
}
while {$round <= [llength $rounds] + 1 && $markers != 0} {
  set last_iteration [expr {$round < [llength $rounds] ? [lindex $rounds $round] : $route_iterations}]
  file delete $reports/5_2_route_drc.rpt
  detailed_route -droute_end_iter $last_iteration -output_drc $reports/5_2_route_drc.rpt -verbose 1
  if {![file exists $reports/5_2_route_drc.rpt]} {
    error "the router wrote no marker report"
  }
  set markers [drc_markers $reports/5_2_route_drc.rpt]
  incr round
  write_db $checkpoint.new
  file rename -force $checkpoint.new $checkpoint
  set channel [open $checkpoint.key w]
  puts $channel $key
  puts $channel "$round $markers"
  close $channel
  puts "detailed route: round $round, $markers router markers"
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
