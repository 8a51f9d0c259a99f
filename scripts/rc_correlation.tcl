source flow/config_back.tcl
set_thread_count $threads

proc fail {reason} {
  puts "rc correlation: FAIL, $reason"
  exit 1
}
foreach name {DB PARASITICS OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set database $::env(DB)
set parasitics $::env(PARASITICS)
set out $::env(OUT)
set rc_file [expr {[info exists ::env(RC_FILE)] ? $::env(RC_FILE) : "flow/parasitics.tcl"}]
file mkdir $out
if {![file exists $database]} {
  fail "no database $database"
}

source $platform/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/ipf_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

if {$parasitics eq "global_route"} {
  if {![grt::have_routes]} {
    fail "$database holds no global route"
  }
  source $rc_file
  estimate_parasitics -global_routing -spef_file $out/estimate.spef
  report_wire_length -net * -global_route -verbose -file $out/wires.txt
} else {
  if {![file exists $parasitics]} {
    fail "no SPEF $parasitics"
  }
  source $platform/setRC.tcl
  read_spef $parasitics
  report_wire_length -net * -detailed_route -verbose -file $out/wires.txt
}

# clock nets, for the comparison by class
set channel [open $out/clock_nets.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $channel [$net getName]
  }
}
close $channel

# setup slack of every endpoint
set endpoints {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && $slack < 1e6} {
    lappend endpoints [list [get_full_name $pin] $slack]
  }
}
if {[llength $endpoints] < 10000} {
  fail "only [llength $endpoints] timed endpoints"
}
set channel [open $out/endpoints.tsv w]
foreach entry [lsort -real -index 1 $endpoints] {
  puts $channel [format "%s\t%.2f" {*}$entry]
}
close $channel
puts [format "rc correlation: %s, %s, %d endpoints, worst %.1f ps" $database $parasitics [llength $endpoints] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]]]
