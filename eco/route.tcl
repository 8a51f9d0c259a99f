source flow/config_back.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $results/5_3_eco_placed.odb
set block [ord::get_db_block]

# the ECO's nets, whose wires the edit stage took away; the router starts every other net from its release 1.1 wires
set channel [open $results/5_3_eco_nets.txt]
set names [split [string trim [read $channel]] "\n"]
close $channel
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "net $name is missing or still has wires in the placed ECO database"
  }
}
puts "[llength $names] nets to route"

# the router stops with DRT-1231 (no access point) on these untouched pins, whose wires are then routed again too
set pins {
  {u_pf_queue.g_slot[14].line[39]$_DFF_P_/D}
}
set rerouted {}
foreach inst [$block getInsts] {
  regsub -all {\\} [$inst getName] {} name
  foreach pin $pins {
    if {[string first $name/ $pin] == 0} {
      set net [[$inst findITerm [string range $pin [string length $name/] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted [$net getName]
    }
  }
}
if {[llength $rerouted] != [llength $pins]} {
  error "found [llength $rerouted] of the [llength $pins] pins"
}
puts "[llength $rerouted] more nets routed again: [join $rerouted {, }]"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
file delete $reports/5_3_eco_drc.rpt
detailed_route -droute_end_iter $route_iterations -output_drc $reports/5_3_eco_drc.rpt -verbose 1
if {![file exists $reports/5_3_eco_drc.rpt]} {
  error "the router wrote no marker report"
}
set antennas [check_antennas -report_file $reports/5_3_eco_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -droute_end_iter $route_iterations -output_drc $reports/5_3_eco_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/5_3_eco_antennas.rpt]
}
if {![design_is_routed -verbose]} {
  error "nets are left unrouted"
}
write_db $results/5_3_eco.odb
puts "eco route: [drc_markers $reports/5_3_eco_drc.rpt] router markers, $antennas antenna violations"
