source flow/config_back.tcl

proc fail {reason} {
  puts "timing at period: FAIL, $reason"
  exit 1
}

foreach name {DB SPEF PERIOD_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(DB)
set spef $::env(SPEF)
set period $::env(PERIOD_PS)
if {![string is double -strict $period] || $period <= 0} {
  fail "PERIOD_PS $period is not a period in ps"
}
foreach file [list $database $spef] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "no file $file"
  }
}

# The port budgets count from the register nearest the mean clock arrival at every loaded corner. Both corners
# are loaded as in the finishing stage; CORNERS=slow gives a session with the slow corner alone.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
if {$corners ni {"slow fast" slow}} {
  fail "CORNERS is 'slow fast' or 'slow', not '$corners'"
}

# design and parasitics
source $platform/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
foreach corner $corners {
  if {[catch {read_spef -corner $corner $spef} message]} {
    fail "cannot read $spef: $message"
  }
}
set ::clock_tree_built 1
read_sdc constraints/ipf_func.sdc

# Only clk is redefined, its edges scaled with the period. Every other constraint keeps its value in ps, the
# crossing bound too, which ipf_func.sdc sets to the design's period.
set clock [get_clocks clk]
set design_period [get_property $clock period]
set waveform {}
foreach edge [$clock waveform] {
  lappend waveform [format %.3f [expr {[sta::time_sta_ui $edge] * $period / $design_period}]]
}
create_clock -name clk -period $period -waveform $waveform [get_ports clk]
set_propagated_clock [all_clocks]
puts [format "clock: clk %.1f ps, edges %s ps (ipf_func.sdc %.1f ps), corners %s" \
  $period [join $waveform " and "] $design_period $corners]
foreach key [lsort [array names ::clock_arrival::chosen clk,*]] {
  puts "port budgets: from [lindex [split $key ,] 1]"
}
foreach corner $corners {
  puts [format "mean clk arrival at %s: %.2f ps" $corner [mean_clock_arrival clk $corner]]
}

# names
proc point_name {pin} {
  if {[$pin is_top_level_port]} {
    set name [get_full_name $pin]
  } else {
    set name [get_full_name [$pin instance]]
  }
  return [string map {\\ ""} $name]
}

proc unit {pin} {
  if {[$pin is_top_level_port]} {
    return ports
  }
  return [lindex [split [point_name $pin] .] 0]
}

# a register bank drops the bit, entry and clone numbers and the synthesis suffix
proc bank {pin} {
  set name [point_name $pin]
  regsub {\$_.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {_clone_[0-9]+$} $name {} name
  return $name
}

proc path_class {start end} {
  foreach pin [list $start $end] {
    if {[$pin is_top_level_port]} {
      return port
    }
  }
  if {[string match u_fill_bus.* [point_name $start]] && [string match u_fill_bus.* [point_name $end]]} {
    return fill_bus
  }
  return internal
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# The worst path between two points at the slow corner, read from the timer's report: stages, cell and wire delay of
# the data path, and the skew as capture less launch clock latency plus the reconvergence credit. From a port the
# launch is the budget's reference register, and the outside driver counts as cell delay. A line with a fanout is
# a driver.
proc path_split {start end} {
  set from [expr {[$start is_top_level_port] ? $start : [$start instance]}]
  sta::redirect_string_begin
  report_checks -path_delay max -scenes slow -from $from -to $end -format full_clock_expanded \
    -fields {input_pins fanout} -digits 4
  set text [sta::redirect_string_end]

  set section launch
  set lines {}
  set crpr 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*(?:([0-9]+)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\(([^)]*)\)\s*$} $line -> fanout delay time pin cell]} {
      dict lappend lines $section [list $fanout $delay $time $pin $cell]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
      dict set edge $section $time
    } elseif {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+(?:[v^]\s+)?input external delay} $line]} {
      dict set external $section [llength [dict get $lines $section]]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> crpr]} {
    } elseif {[regexp {^\s*-?[0-9.]+\s+data arrival time} $line]} {
      set section capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      break
    }
  }
  if {![info exists slack] || ![dict exists $lines launch]} {
    fail "cannot read the path to [get_full_name $end]"
  }

  set launch_lines [dict get $lines launch]
  if {[$start is_top_level_port]} {
    set first [dict get $external launch]
  } else {
    set prefix "[point_name $start]/"
    set first -1
    foreach item $launch_lines {
      if {[string first $prefix [lindex $item 3]] == 0} {
        set first [expr {[lsearch -exact $launch_lines $item] + 1}]
        break
      }
    }
    if {$first < 0} {
      fail "no clock pin of [point_name $start] in its path"
    }
  }
  # a bound that ignores clock latency has no capture clock, and no skew
  set skew "none (bound without clock latency)"
  if {[info exists edge] && [dict exists $edge launch] && [dict exists $edge capture] && [dict exists $lines capture]} {
    set launch [expr {[lindex $launch_lines [expr {$first - 1}] 2] - [dict get $edge launch]}]
    set capture [expr {[lindex [dict get $lines capture] end 2] - [dict get $edge capture]}]
    set skew [format "%.1f ps (clocks at %.1f and %.1f ps)" [expr {$capture - $launch + $crpr}] $launch $capture]
  }
  set cell 0.0
  set wire 0.0
  set stages 0
  foreach item [lrange $launch_lines $first end] {
    lassign $item fanout delay time pin type
    if {$fanout ne ""} {
      set cell [expr {$cell + $delay}]
      if {$type ne "in"} {
        incr stages
      }
    } else {
      set wire [expr {$wire + $delay}]
    }
  }
  return [list $slack $stages $cell $wire $skew]
}

# The timer's paths are gone after the next report, so their points are copied first.
proc path_points {paths} {
  return [lmap path $paths {list [get_property $path startpoint] [get_property $path endpoint] [get_property $path slack]}]
}

# the five worst endpoints, passing ones too
set worst_paths [path_points [find_timing_paths -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -sort_by_slack]]
set rank 0
foreach path [lrange $worst_paths 0 4] {
  lassign $path start end
  lassign [path_split $start $end] slack stages cell wire skew
  puts [format "path %d: %.1f ps from %s to %s, %d stages, cells %.1f ps, wires %.1f ps, skew %s" \
    [incr rank] $slack [point_name $start] [point_name $end] $stages $cell $wire $skew]
}

# every failing setup endpoint with its worst path at the slow corner
set tables {}
set paths [path_points [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]]
set total 0.0
foreach path $paths {
  lassign $path start end slack
  set total [expr {$total + $slack}]
  foreach {table key} [list unit [unit $end] group [list [bank $start] [bank $end]] class [path_class $start $end]] {
    if {![dict exists $tables $table $key]} {
      dict set tables $table $key [list 0 0.0 $slack $start $end]
    }
    lassign [dict get $tables $table $key] count sum worst first last
    dict set tables $table $key [list [incr count] [expr {$sum + $slack}] $worst $first $last]
  }
}
set worst [expr {[llength $paths] ? [lindex $paths 0 2] : [ps [sta::worst_slack_cmd max]]}]
puts [format "setup at slow: WNS %.1f ps, TNS %.1f ps, %d failing endpoints (timer over all corners: TNS %.1f ps, %d failing)" \
  $worst $total [llength $paths] [ps [sta::total_negative_slack_cmd max]] [sta::endpoint_violation_count max]]

# by unit of the endpoint, by class, and the ten worst pairs of banks
proc rows {tables table} {
  if {![dict exists $tables $table]} {
    return {}
  }
  set rows {}
  dict for {key row} [dict get $tables $table] {
    lappend rows [list $key {*}$row]
  }
  return [lsort -real -index 3 $rows]
}

foreach row [rows $tables unit] {
  lassign $row name count sum worst
  puts [format "unit %s: %d failing, TNS %.1f ps, worst %.1f ps" $name $count $sum $worst]
}
foreach row [rows $tables class] {
  lassign $row name count sum worst
  puts [format "class %s: %d failing, TNS %.1f ps, worst %.1f ps" $name $count $sum $worst]
}
set rank 0
foreach row [lrange [rows $tables group] 0 9] {
  lassign $row key count sum worst start end
  lassign [path_split $start $end] slack stages cell wire skew
  puts [format "group %d: %s to %s, %d failing, TNS %.1f ps, worst %.1f ps from %s to %s, %d stages, cells %.1f ps, wires %.1f ps, skew %s" \
    [incr rank] {*}$key $count $sum $slack [point_name $start] [point_name $end] $stages $cell $wire $skew]
}

# ports by prefix, passing ones too, and the fill bus between its two stages
proc port_paths {label option points} {
  if {![llength $points]} {
    fail "no $label"
  }
  set worst [path_points [find_timing_paths -path_delay max -scenes slow $option $points -sort_by_slack]]
  if {![llength $worst]} {
    fail "no timed path for $label"
  }
  set failing [path_points [find_timing_paths -path_delay max -scenes slow $option $points -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]]
  set sum 0.0
  foreach path $failing {
    set sum [expr {$sum + [lindex $path 2]}]
  }
  lassign [lindex $worst 0] start end
  lassign [path_split $start $end] slack stages cell wire skew
  puts [format "%s: %d failing, TNS %.1f ps, worst %.1f ps from %s to %s, %d stages, cells %.1f ps, wires %.1f ps, skew %s" \
    $label [llength $failing] $sum $slack [point_name $start] [point_name $end] $stages $cell $wire $skew]
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap pin [get_property $clock sources] {get_full_name $pin}]
}
foreach prefix {fetch_ miss_ fill_ pf_ fbus_ reg_} {
  set inputs {}
  foreach port [get_ports -quiet ${prefix}* -filter "direction == input"] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set outputs [get_ports -quiet ${prefix}* -filter "direction == output"]
  port_paths "ports ${prefix}* in" -from $inputs
  port_paths "ports ${prefix}* out" -to $outputs
}
port_paths "fill bus stage one to two" -to [get_pins u_fill_bus.stage_two_q*/D]

# the crossing bounds keep their value in ps
set crossing {}
foreach {from to} [list [get_clocks reg_clk] [get_clocks clk] [get_clocks clk] [get_clocks reg_clk]] {
  lappend crossing {*}[path_points [find_timing_paths -path_delay max -scenes slow -from $from -to $to -sort_by_slack]]
}
lappend crossing {*}[path_points [find_timing_paths -path_delay max -scenes slow -from [get_ports {rst_n reg_rst_n}] \
  -sort_by_slack]]
set slack [tcl::mathfunc::min {*}[lmap path $crossing {lindex $path 2}]]
puts [format "crossing bounds: worst %.1f ps against %.1f ps, %.1f ps against one period of %.1f ps" \
  $slack $design_period [expr {$slack - $design_period + $period}] $period]

# hold, on the same edge at any period
foreach corner $corners {
  lassign [lindex [path_points [find_timing_paths -path_delay min -scenes $corner -sort_by_slack]] 0] start end slack
  puts [format "hold at %s: WNS %.1f ps at %s" $corner $slack [point_name $end]]
}
puts [format "hold: %d failing endpoints" [sta::endpoint_violation_count min]]
