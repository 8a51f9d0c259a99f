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
source flow/skew_step.tcl
balance_skew 75.0 {vt} annotate_parasitics $file

# setup is repaired by threshold voltage alone, for the same reason; sizing and buffering were done on
# global-route parasitics ahead of detailed routing. The resizer's own setup repair cannot run here: its threshold
# voltage swap calls the global router's incremental update, which has no global route on this database, and
# stopped the ECO on a segmentation fault (grt::GlobalRouter::addDirtyNet). So on each violating path the driver
# with the most hold slack takes the next faster flavour, the same move that the resizer makes.
proc faster_flavour {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base tag]} {
    return ""
  }
  set faster [expr {$tag eq "R" ? "L" : "SL"}]
  return ${base}_ASAP7_75t_$faster
}

proc repair_setup_by_vt {margin hold_guard file} {
  for {set pass 0} {$pass < 8} {incr pass} {
    set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 -endpoint_path_count 1]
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
      set best_slack $hold_guard
      foreach pin $pins {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[dict exists $swapped [$inst getName]] || [faster_flavour $inst] eq ""} {
          continue
        }
        set slack [get_property $pin slack_min]
        if {$slack > $best_slack} {
          set best $inst
          set best_slack $slack
        }
      }
      if {$best ne ""} {
        dict set swapped [$best getName] [faster_flavour $best]
      }
    }
    set line [format "setup by threshold voltage: pass %d, %d endpoints under %.1f ps, worst %.1f ps, %d swaps" \
      $pass [llength $paths] $margin [sta::time_sta_ui [sta::worst_slack_cmd max]] [dict size $swapped]]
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
repair_setup_by_vt $setup_margin 10.0 $file

# hold by threshold voltage as well: on each violating path the driver with the most setup slack takes the next
# slower flavour, because a delay cell would need the router on the finished route. The slack is read after
# the paths are collected, since a timing update frees the path objects.
proc slower_flavour {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base tag]} {
    return ""
  }
  set slower [expr {$tag eq "SL" ? "L" : "R"}]
  return ${base}_ASAP7_75t_$slower
}

proc repair_hold_by_vt {mode setup_guard file} {
  for {set pass 0} {$pass < 6} {incr pass} {
    set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1]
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
      set best_slack $setup_guard
      foreach pin $pins {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[dict exists $swapped [$inst getName]] || [slower_flavour $inst] eq ""} {
          continue
        }
        set slack [get_property $pin slack_max]
        if {$slack > $best_slack} {
          set best $inst
          set best_slack $slack
        }
      }
      if {$best ne ""} {
        dict set swapped [$best getName] [slower_flavour $best]
      }
    }
    set line [format "hold by threshold voltage, %s: pass %d, %d violating endpoints, worst %.1f ps, %d swaps" $mode \
      $pass [llength $paths] [sta::time_sta_ui [sta::worst_slack_cmd min]] [dict size $swapped]]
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
repair_hold_by_vt func 30.0 $file

# shift paths are repaired in their own mode: freeing scan_en in the functional constraints would also time it
# against the core clock
read_sdc constraints/ipf_shift.sdc
set_propagated_clock [all_clocks]
repair_hold_by_vt shift 30.0 $file
read_sdc constraints/ipf_func.sdc
set_propagated_clock [all_clocks]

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
