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
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
}
set connections {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# on the routed database clock skew is mended by threshold voltage alone: the flavours of a cell share one
# layout, so that a swap needs no new wires; the margin is for the final extraction
source flow/netlist.tcl
source flow/skew_step.tcl
balance_skew 75.0 {vt} annotate_parasitics $file

# setup and hold are repaired by threshold voltage alone, for the same reason; sizing and buffering were done on
# global-route parasitics ahead of detailed routing. The resizer's own setup repair cannot run here: its threshold
# voltage swap calls the global router's incremental update, which has no global route on this database, and
# stopped the ECO on a segmentation fault (grt::GlobalRouter::addDirtyNet). So on each violating path the driver
# with the most slack on the other side takes the next flavour: faster for setup, the same move that the resizer
# makes, and slower for hold, because a delay cell would need the router on the finished route. The slack is read
# after the paths are collected, since a timing update frees the path objects.
proc next_flavour {inst side} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base tag]} {
    return ""
  }
  set flavours {R L SL}
  set index [expr {[lsearch $flavours $tag] + ($side eq "max" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  return ${base}_ASAP7_75t_[lindex $flavours $index]
}

proc repair_by_vt {side label limit guard passes file} {
  set other [expr {$side eq "max" ? "min" : "max"}]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set paths [find_timing_paths -path_delay $side -slack_max $limit -group_path_count 5000 -endpoint_path_count 1]
    set drivers {}
    foreach path $paths {
      set pins {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          lappend pins $pin
        }
      }
      lappend drivers $pins
    }
    set swapped {}
    foreach pins $drivers {
      set best ""
      set best_slack $guard
      foreach pin $pins {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[dict exists $swapped [$inst getName]] || [next_flavour $inst $side] eq ""} {
          continue
        }
        set slack [get_property $pin slack_$other]
        if {$slack > $best_slack} {
          set best $inst
          set best_slack $slack
        }
      }
      if {$best ne ""} {
        dict set swapped [$best getName] [next_flavour $best $side]
      }
    }
    set line [format "%s by threshold voltage: pass %d, %d endpoints under %.1f ps, worst %.1f ps, %d swaps" \
      $label $pass [llength $paths] $limit [sta::time_sta_ui [sta::worst_slack_cmd $side]] [dict size $swapped]]
    puts $line
    set channel [open $file a]
    puts $channel $line
    close $channel
    if {![dict size $swapped]} {
      break
    }
    dict for {name master} $swapped {
      replace_cell $name $master
    }
    annotate_parasitics
  }
}
# setup is repaired to 5 ps above zero, since the swaps at zero left the release 1.1 run's route at +0.05 ps
set eco_setup_margin 5.0
repair_by_vt max setup $eco_setup_margin 10.0 8 $file
# hold is repaired to the margin that release 1.0 signed off with (+8.5 ps at FF)
set eco_hold_margin 9.0
repair_by_vt min "func hold" $eco_hold_margin 30.0 6 $file

# where a hold path's cells have no slower flavour, the launching flop's clock comes later: the buffers between it
# and its clock gate or the tree above take the next slower flavour, one at a time. The release 1.1 route left
# u_mbist.fail_addr_q[7] at +5.3 ps at FF, launched under one clone of the BIST engine's clock gate 64 ps before its
# capture under another, through an RVT scan flop and an RVT gate. A swap stays only if that endpoint's hold improves,
# no other hold falls under the margin or below the worst before, and setup stays at or above the ECO's setup margin.
proc launch_clock_buffers {flop} {
  set buffers {}
  set driver [clock_driver [$flop findITerm CLK]]
  while {$driver ne "NULL" && [llength $buffers] < 3 && [regexp {^BUF} [[$driver getMaster] getName]]} {
    lappend buffers $driver
    set driver [clock_driver [clock_input $driver]]
  }
  return $buffers
}
proc repair_hold_by_launch_clock {limit file} {
  set kept 0
  set tried 0
  set paths [find_timing_paths -path_delay min -slack_max $limit -group_path_count 100 -endpoint_path_count 1]
  set cases {}
  foreach path $paths {
    lappend cases [list [get_property $path endpoint] [get_property $path startpoint]]
  }
  foreach entry $cases {
    lassign $entry endpoint startpoint
    set flop [sta::sta_to_db_inst [get_cells -of_objects $startpoint]]
    if {[$flop findITerm CLK] eq "NULL"} {
      continue
    }
    foreach buffer [launch_clock_buffers $flop] {
      set slack [get_property $endpoint slack_min]
      if {$slack >= $limit} {
        break
      }
      set slower [next_flavour $buffer min]
      if {$slower eq ""} {
        continue
      }
      set master [[$buffer getMaster] getName]
      set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
      incr tried
      replace_cell [$buffer getName] $slower
      annotate_parasitics
      set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
      set after [get_property $endpoint slack_min]
      if {$after > $slack && $setup >= $::eco_setup_margin && $hold >= min($hold_before, $limit)} {
        incr kept
        set verdict kept
      } else {
        replace_cell [$buffer getName] $master
        annotate_parasitics
        set verdict "taken back"
      }
      set line [format "hold by launch clock: %s %s to %s for %s, %.1f to %.1f ps, worst setup %.1f ps, worst hold %.1f ps, %s" \
        [$buffer getName] $master $slower [get_full_name $endpoint] $slack $after \
        $setup $hold $verdict]
      puts $line
      set channel [open $file a]
      puts $channel $line
      close $channel
    }
  }
  set line [format "hold by launch clock: %d endpoints under %.1f ps, %d swaps tried, %d kept" [llength $cases] $limit \
    $tried $kept]
  puts $line
  set channel [open $file a]
  puts $channel $line
  close $channel
}
repair_hold_by_launch_clock $eco_hold_margin $file

# shift paths are repaired in their own mode: freeing scan_en in the functional constraints would also time it
# against the core clock
read_sdc constraints/ipf_shift.sdc
set_propagated_clock [all_clocks]
repair_by_vt min "shift hold" 0 30.0 6 $file
read_sdc constraints/ipf_func.sdc
set_propagated_clock [all_clocks]

# slew: the driver of a pin over the limit takes the next faster flavour, whose stronger output sharpens the edge.
# The closing run's route left 4 pins at 0.323 to 0.337 ns, behind a scan flop's QN and a scan input's port buffer.
set max_slew_ps 320.0
proc repair_slew_by_vt {file} {
  for {set pass 0} {$pass < 3} {incr pass} {
    set drivers {}
    foreach pin [get_pins -hierarchical *] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew <= $::max_slew_ps} {
        continue
      }
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {[next_flavour $inst max] ne ""} {
          dict set drivers [$inst getName] [next_flavour $inst max]
        }
      }
    }
    set line [format "slew by threshold voltage: pass %d, %d drivers" $pass [dict size $drivers]]
    puts $line
    set channel [open $file a]
    puts $channel $line
    close $channel
    if {![dict size $drivers]} {
      break
    }
    dict for {name master} $drivers {
      replace_cell $name $master
    }
    annotate_parasitics
  }
}
repair_slew_by_vt $file

# clock pins are held to the skew step's target at the slow corner, the figure that keeps the specification's 60 ps
# at the typical corner; the release 1.1 route left u_reg_reset.first_q at 70.5 ps there, 63.0 ps at the typical one
proc repair_clock_slew_by_vt {limit file} {
  for {set pass 0} {$pass < 3} {incr pass} {
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
      }
      set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
      if {![string is double -strict $slew] || $slew <= $limit} {
        continue
      }
      set driver [driver_of [$clock getNet]]
      if {$driver ne "" && [next_flavour $driver max] ne ""} {
        dict set drivers [$driver getName] [next_flavour $driver max]
      }
    }
    set line [format "clock slew by threshold voltage: pass %d, %d drivers" $pass [dict size $drivers]]
    puts $line
    set channel [open $file a]
    puts $channel $line
    close $channel
    if {![dict size $drivers]} {
      break
    }
    dict for {name master} $drivers {
      replace_cell $name $master
    }
    annotate_parasitics
  }
}
repair_clock_slew_by_vt $clock_slew_target $file

# the routed ECO keeps every footprint, placement and connection, so the finished route stands
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [instance_state $inst]} {
    incr changed
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $connections [$net getName]] ||
      [dict get $connections [$net getName]] ne [net_pins $net])} {
    incr changed
  }
}
if {$changed} {
  error "the ECO changed $changed footprints, placements or connections"
}
set antennas [check_antennas -report_file $reports/5_3_antennas.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules after the ECO"
}
if {![design_is_routed -verbose]} {
  error "nets are left unrouted after the ECO"
}
check_placement -verbose
write_db $results/5_3_eco.odb

report_worst_slack -max >> $file
report_tns >> $file
report_worst_slack -min >> $file
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "after the ECO: setup WNS %.1f ps, hold WNS %.1f ps" $setup_after $hold_after]
