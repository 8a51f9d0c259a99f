source flow/config_back.tcl

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$results/final.odb"}]
set skew_limit 80.0

proc fail {reason} {
  puts "clock skew: FAIL, $reason"
  exit 1
}

if {![file exists $database]} {
  fail "no database $database"
}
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
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
read_sdc constraints/ipf_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]

# routed wires are extracted, a placed design is estimated. Extraction alone leaves the timer without wires, so
# the parasitics go through a SPEF file to both corners; without it the check read 59.1 ps on the footprint ECO
# run's database where the wired tree has 80.1 ps.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SKEW_PARASITICS)] && $::env(SKEW_PARASITICS) eq "global_route"} {
  # the global route's estimate, as the skew step and the global route see it
  if {![grt::have_routes]} {
    fail "$database holds no global route"
  }
  source [expr {[info exists ::env(RC_FILE)] ? $::env(RC_FILE) : "flow/parasitics.tcl"}]
  estimate_parasitics -global_routing
  set routed 0
  set estimate "global-route"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : "$reports/clock_skew.spef"}]
  write_spef $spef
  foreach corner {slow fast} {
    if {[catch {read_spef -corner $corner $spef} message]} {
      fail "cannot read the extracted parasitics: $message"
    }
  }
  set estimate extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set estimate placement
}

# sinks: every register clock pin and every macro clock pin on clk, clock gates excluded
set root [[$block findBTerm clk] getNet]
set sinks {}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [$inst findITerm clk]
    incr macros
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set pin [$inst findITerm CLK]
  } else {
    continue
  }
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    fail "[$inst getName] has no clock net"
  }
  if {[$pin getNet] eq $root} {
    fail "[$inst getName] hangs on the clock port's net, so no tree was built"
  }
  lappend sinks [$inst getName]/[[$pin getMTerm] getName]
}
if {$macros != 9} {
  fail "found $macros macros instead of nine"
}

# latency of the rising edge of clk at each sink: the late arrival is the slow corner's, the early one the fast
# corner's, as no derate is set
set failures {}
set passes {}
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
  set latencies {}
  foreach name $sinks {
    set pin [get_pins $name]
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      fail "no clock reaches $name"
    }
    if {[get_name [lindex $clocks 0]] ne "clk"} {
      continue
    }
    set arrival [get_property $pin $property]
    if {![string is double -strict $arrival]} {
      fail "no arrival at $name"
    }
    lappend latencies [list $arrival $name]
  }
  if {[llength $latencies] < 1000} {
    fail "only [llength $latencies] sinks of clk"
  }
  set latencies [lsort -real -index 0 $latencies]
  lassign [lindex $latencies 0] earliest early_pin
  lassign [lindex $latencies end] latest late_pin
  set skew [expr {$latest - $earliest}]
  puts [format "clock skew: clk at the %s corner, %d sinks with %d macros, %s parasitics" $corner \
    [llength $latencies] $macros $estimate]
  puts [format "clock skew: insertion %.1f ps at %s, %.1f ps at %s" $earliest $early_pin $latest $late_pin]
  foreach entry $latencies {
    lassign $entry latency name
    if {[string match *u_ram* $name]} {
      puts [format "clock skew: macro %s at %.1f ps" $name $latency]
    }
  }
  puts [format "clock skew: %s corner %.1f ps" $corner $skew]
  if {$skew > $skew_limit} {
    lappend failures [format "%.1f ps at the %s corner" $skew $corner]
  } else {
    lappend passes [format "%.1f ps at the %s corner" $skew $corner]
  }
}
if {[llength $failures]} {
  fail [format "skew %s over the specification's %.0f ps" [join $failures " and "] $skew_limit]
}
puts [format "clock skew: pass, %s, within the specification's %.0f ps" [join $passes " and "] $skew_limit]
