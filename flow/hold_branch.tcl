# delay cells in front of pins, each judged at its endpoint: the smallest first, then the next larger one while the
# endpoint's hold is under its target and the pin's setup slack, plus the entry's offset, stays over the guard.
# Entries are {pin endpoint target offset}; refresh brings the parasitics up to date. Returns the new cells with
# their pins, and the entries still short.
proc lift_hold {entries prefix guard refresh} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set placed {}
  foreach entry $entries {
    lassign $entry pin endpoint target
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set cell ${prefix}_[incr ::hold_cell_index]
    insert_buffer -buffer_cell [lindex [get_lib_cells [lindex $::hold_delay_cells 0]] 0] -load_pins $pin \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name $cell
    set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver eq "" || ![string match ${prefix}_* [$driver getName]]} {
      error "no delay cell drives [get_full_name $pin] after its insertion"
    }
    lappend placed [list [$driver getName] {*}$entry]
  }
  set growing $placed
  set previous {}
  foreach pattern [lrange $::hold_delay_cells 1 end] {
    uplevel #0 $refresh
    set next {}
    foreach cell $growing {
      lassign $cell buffer pin endpoint target offset
      if {[get_property $pin slack_max] + $offset < $guard} {
        if {[dict exists $previous $buffer]} {
          replace_cell $buffer [dict get $previous $buffer]
        }
        continue
      }
      if {[get_property $endpoint slack_min] < $target} {
        dict set previous $buffer [[[$block findInst $buffer] getMaster] getName]
        replace_cell $buffer [lindex [get_lib_cells $pattern] 0]
        lappend next $cell
      }
    }
    set growing $next
    if {![llength $growing]} {
      break
    }
  }
  uplevel #0 $refresh
  foreach cell $growing {
    lassign $cell buffer pin endpoint target offset
    if {[get_property $pin slack_max] + $offset < $guard && [dict exists $previous $buffer]} {
      replace_cell $buffer [dict get $previous $buffer]
    }
  }
  if {[llength $growing]} {
    uplevel #0 $refresh
  }
  set cells {}
  set short {}
  foreach cell $placed {
    lassign $cell buffer pin endpoint target
    lappend cells $buffer $pin
    if {[get_property $endpoint slack_min] < $target} {
      lappend short [lrange $cell 1 end]
    }
  }
  return [list $cells $short]
}

# the input of the endpoint's shortest path nearest to the endpoint that has room for the delay, in setup slack
proc short_branch {endpoint room offset} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -to $endpoint -group_path_count 1] {
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
  }
  # the path objects are gone after the first slack query, the pins stay
  foreach pin [lreverse [lrange $pins 0 end-1]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin slack_max] + $offset >= $room} {
      return $pin
    }
  }
  return ""
}

# endpoints under the hold margin whose setup slack has no room for the delay cell that repair may put on the data
# input, up to the largest, get their delay on the short paths' own branches instead, a branch a round, where the
# setup slack has room for it. Cells are sized on placement parasitics, and each endpoint's setup is held to the
# global route's estimate by the difference between the two, read before the first cell.
proc lift_short_branches {hold_margin setup_margin largest_delay target rounds refresh} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000 \
      -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
  }
  set short {}
  foreach pin $ends {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![regexp {/D$} [get_full_name $pin]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup < $setup_margin + $largest_delay} {
      lappend short [list "" $pin $target $setup]
    }
  }
  uplevel #0 $refresh
  set entries {}
  foreach entry $short {
    lassign $entry pin endpoint target setup
    lappend entries [list $pin $endpoint $target [expr {$setup - [get_property $endpoint slack_max]}]]
  }
  set short $entries
  set candidates [llength $short]
  set cells {}
  for {set round 0} {$round < $rounds && [llength $short]} {incr round} {
    set entries {}
    set stuck {}
    foreach entry $short {
      lassign $entry pin endpoint target offset
      set needed [expr {$target - [get_property $endpoint slack_min]}]
      set room [expr {$setup_margin + max(2.5 * $needed, 40.0)}]
      set branch [short_branch $endpoint $room $offset]
      if {$branch eq ""} {
        lappend stuck $entry
      } else {
        lappend entries [list $branch $endpoint $target $offset]
      }
    }
    if {![llength $entries]} {
      break
    }
    lassign [lift_hold $entries hold_branch $setup_margin $refresh] placed short
    lappend cells {*}$placed
    lappend short {*}$stuck
  }
  foreach {cell pin} $cells {
    puts [format "  %s %s before %s" $cell [[[[ord::get_db_block] findInst $cell] getMaster] getName] \
      [get_full_name $pin]]
  }
  puts [format "short branches: %d endpoints under the hold margin without setup room, %d cells placed, %d left to repair" \
    $candidates [expr {[llength $cells] / 2}] [llength $short]]
  foreach entry $short {
    lassign $entry pin endpoint target offset
    puts [format "  %s: setup %.1f ps, hold %.1f ps" [get_full_name $endpoint] \
      [expr {[get_property $endpoint slack_max] + $offset}] [get_property $endpoint slack_min]]
  }
}
set hold_cell_index 0
