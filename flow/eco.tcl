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

# clock skew is mended by the threshold voltage of the tree's drivers, whose flavours share one layout, so
# that a swap needs no new wires, and then by their size; the margin is for the final extraction
set skew_limit 80.0
set skew_margin 5.0
set skew_target [expr {$skew_limit - $skew_margin}]
set skew_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set iterm [$inst findITerm clk]
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set iterm [$inst findITerm CLK]
  } else {
    continue
  }
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] && [get_name [lindex $clocks 0]] eq "clk"} {
    lappend skew_sinks [list $inst $iterm $pin]
  }
}

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc retune {inst step} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base tag]} {
    return 0
  }
  set flavours {R L SL}
  set index [expr {[lsearch $flavours $tag] + $step}]
  if {$index >= 0 && $index < [llength $flavours]} {
    replace_cell [$inst getName] ${base}_ASAP7_75t_[lindex $flavours $index]
    return 1
  }

  # past the last flavour a buffer changes size, which moves it and reroutes its nets
  set sizes {BUFx4 BUFx8 BUFx12 BUFx16f}
  set index [lsearch $sizes $base]
  if {$index < 0} {
    return 0
  }
  incr index $step
  if {$index < 0 || $index >= [llength $sizes]} {
    return 0
  }
  replace_cell [$inst getName] [lindex $sizes $index]_ASAP7_75t_$tag
  return 1
}

set skew_swaps 0
for {set pass 0} {$pass < 12} {incr pass} {
  set arrivals {}
  foreach sink $skew_sinks {
    lappend arrivals [list [get_property [lindex $sink 2] arrival_max_rise] $sink]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set earliest [lindex $arrivals 0 0]
  set latest [lindex $arrivals end 0]
  set line [format "clock skew: pass %d, %.1f to %.1f ps, skew %.1f ps" $pass $earliest $latest [expr {$latest - $earliest}]]
  puts $line
  set channel [open $file a]
  puts $channel $line
  close $channel
  if {$latest - $earliest <= $skew_target} {
    break
  }

  # late sinks get faster drivers and early sinks slower ones, from the leaf up while a driver serves only its side
  set swapped 0
  foreach {side step} {late 1 early -1} {
    set members {}
    set level {}
    foreach entry $arrivals {
      lassign $entry arrival sink
      if {($side eq "late" && $arrival > $earliest + $skew_target) ||
          ($side eq "early" && $arrival < $latest - $skew_target)} {
        dict set members [[lindex $sink 0] getName] 1
        set driver [clock_driver [lindex $sink 1]]
        if {$driver ne "NULL"} {
          dict set level [$driver getName] $driver
        }
      }
    }
    while {[dict size $level]} {
      set parents {}
      dict for {name inst} $level {
        dict set members $name 1
        if {[retune $inst $step]} {
          incr swapped
          continue
        }
        set input [clock_input $inst]
        if {$input eq "NULL"} {
          continue
        }
        set parent [clock_driver $input]
        if {$parent ne "NULL"} {
          dict set parents [$parent getName] $parent
        }
      }
      set level {}
      dict for {name parent} $parents {
        set own 1
        foreach load [[[clock_output $parent] getNet] getITerms] {
          if {![$load isOutputSignal] && ![dict exists $members [[$load getInst] getName]]} {
            set own 0
            break
          }
        }
        if {$own} {
          dict set level $name $parent
        }
      }
    }
  }
  if {!$swapped} {
    break
  }
  incr skew_swaps $swapped
  annotate_parasitics
}
puts "clock skew: $skew_swaps changes of threshold voltage or size"

# on extracted parasitics the hold margin only covers the block's own hold at the top level, a few ps, so
# a clean route leaves the ECO nothing to change and nothing to route again
set eco_hold_margin 6.0
# on the routed database setup is repaired by size and threshold voltage only: rebuffering builds its trees from
# global routes, which the skew step's resized drivers left stale (RSZ-0074 in the first routed ECO)
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_percent -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal -verbose
set_dont_use $slvt_cells
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# shift paths are repaired in their own mode: freeing scan_en in the functional constraints would
# also time it against the core clock, and its setup there stops the hold repair
read_sdc constraints/ipf_shift.sdc
repair_timing -hold -hold_margin $eco_hold_margin -verbose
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
