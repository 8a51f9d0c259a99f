# Needs flow/netlist.tcl (driver_of).

# core clock sinks: register clock pins and the macros' clk pins
proc skew_sinks {} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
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
      lappend sinks [list $inst $iterm $pin]
    }
  }
  return $sinks
}

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [driver_of $net]
  return [expr {$driver eq "" ? "NULL" : $driver}]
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

# one step of a driver's threshold voltage, or past the last flavour one step of a buffer's size
proc retune {inst step moves} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base tag]} {
    return 0
  }
  if {"vt" in $moves} {
    set flavours {R L SL}
    set index [expr {[lsearch $flavours $tag] + $step}]
    if {$index >= 0 && $index < [llength $flavours]} {
      replace_cell [$inst getName] ${base}_ASAP7_75t_[lindex $flavours $index]
      return 1
    }
  }
  if {"size" ni $moves} {
    return 0
  }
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

# drivers of the given sinks take one step, from the leaf up while a driver serves only the sinks and drivers
# already taken; the tree builder's dummy loads do not count
proc retune_branches {sinks step moves} {
  set members {}
  set level {}
  foreach sink $sinks {
    dict set members [[lindex $sink 0] getName] 1
    set driver [clock_driver [lindex $sink 1]]
    if {$driver ne "NULL"} {
      dict set level [$driver getName] $driver
    }
  }
  set swapped 0
  while {[dict size $level]} {
    set parents {}
    dict for {name inst} $level {
      dict set members $name 1
      if {[retune $inst $step $moves]} {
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
        set load_name [[$load getInst] getName]
        if {![$load isOutputSignal] && ![dict exists $members $load_name] && ![string match clkload* $load_name]} {
          set own 0
          break
        }
      }
      if {$own} {
        dict set level $name $parent
      }
    }
  }
  return $swapped
}

# late sinks get faster drivers and early sinks slower ones, from the leaf up while a driver serves only
# its own side; refresh is the command that brings the parasitics up to date after a pass
proc balance_skew {target moves refresh file} {
  set sinks [skew_sinks]
  set changes 0
  set previous Inf
  for {set pass 0} {$pass < 12} {incr pass} {
    set arrivals {}
    foreach sink $sinks {
      lappend arrivals [list [get_property [lindex $sink 2] arrival_max_rise] $sink]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set earliest [lindex $arrivals 0 0]
    set latest [lindex $arrivals end 0]
    set line [format "clock skew: pass %d, %.1f to %.1f ps, skew %.1f ps" $pass $earliest $latest \
      [expr {$latest - $earliest}]]
    puts $line
    set channel [open $file a]
    puts $channel $line
    close $channel
    if {$latest - $earliest <= $target || $latest - $earliest >= $previous} {
      break
    }
    set previous [expr {$latest - $earliest}]

    set swapped 0
    foreach {side step} {late 1 early -1} {
      set chosen {}
      foreach entry $arrivals {
        lassign $entry arrival sink
        if {($side eq "late" && $arrival > $earliest + $target) ||
            ($side eq "early" && $arrival < $latest - $target)} {
          lappend chosen $sink
        }
      }
      incr swapped [retune_branches $chosen $step $moves]
    }
    if {!$swapped} {
      break
    }
    incr changes $swapped
    eval $refresh
  }
  puts "clock skew: $changes changes ([join $moves { and }])"
  return $changes
}

# clock drivers whose loads see more than the target slew get a faster one: the next faster flavour, then the next
# size. The skew passes above slow early drivers, and a slowed leaf with a full load passed the specification's
# 60 ps at the typical corner (65.7 ps on a BUFx8 RVT leaf of 20 registers in the footprint ECO run).
proc repair_clock_slew {target refresh file} {
  set block [ord::get_db_block]
  set changes 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set over {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![regexp {^BUF} [$master getName]]} {
        continue
      }
      set output [clock_output $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set worst 0
      foreach load [[$output getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
        if {[string is double -strict $slew]} {
          set worst [expr {max($worst, $slew)}]
        }
      }
      if {$worst > $target} {
        dict set over [$inst getName] [list $inst $worst]
      }
    }
    set line [format "clock slew: pass %d, %d drivers over %.1f ps" $pass [dict size $over] $target]
    puts $line
    set channel [open $file a]
    puts $channel $line
    close $channel
    set swapped 0
    dict for {name entry} $over {
      lassign $entry inst worst
      set before [[$inst getMaster] getName]
      if {[retune $inst 1 {vt size}]} {
        incr swapped
        puts [format "clock slew: %s %.1f ps, %s to %s" $name $worst $before [[$inst getMaster] getName]]
      }
    }
    if {!$swapped} {
      break
    }
    incr changes $swapped
    eval $refresh
  }
  puts "clock slew: $changes changes"
  return $changes
}

# registers of clk that take an input port or drive an output port through buffers and inverters alone; clocks,
# resets and scan ports aside
proc buffer_cell {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc port_sinks {} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(clk|reg_clk|rst_n|reg_rst_n|scan_)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set nets [list [$bterm getNet]]
      while {[llength $nets]} {
        set next {}
        foreach net $nets {
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            set inst [$iterm getInst]
            if {[buffer_cell $inst]} {
              lappend next [[clock_output $inst] getNet]
            } elseif {[[$inst getMaster] isSequential]} {
              dict set registers [$inst getName] 1
            }
          }
        }
        set nets $next
      }
    } else {
      set net [$bterm getNet]
      while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
          break
        }
        if {[buffer_cell $driver]} {
          set net [[clock_input $driver] getNet]
        } else {
          if {[[$driver getMaster] isSequential]} {
            dict set registers [$driver getName] 1
          }
          break
        }
      }
    }
  }
  set sinks {}
  foreach sink [skew_sinks] {
    if {[dict exists $registers [[lindex $sink 0] getName]]} {
      lappend sinks $sink
    }
  }
  return $sinks
}

# port registers within the target of their mean at both corners. With no derate set, a pin's late arrival is
# the slow corner's and its early arrival the fast corner's. A branch balanced at the slow corner alone with more
# wire than its neighbours stays late at the fast one (68.9 ps against 52.8 ps at the fill bus's edge columns in
# the footprint ECO run).
proc balance_ports {sinks target moves refresh file} {
  set changes 0
  set previous Inf
  for {set pass 0} {$pass < 8} {incr pass} {
    set deviations {}
    set worst 0
    set spreads {}
    foreach property {arrival_max_rise arrival_min_rise} {
      set values {}
      foreach sink $sinks {
        lappend values [get_property [lindex $sink 2] $property]
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set spread 0
      foreach value $values sink $sinks {
        set deviation [expr {$value - $mean}]
        set spread [expr {max($spread, abs($deviation))}]
        set name [[lindex $sink 0] getName]
        if {![dict exists $deviations $name] || abs($deviation) > abs([dict get $deviations $name])} {
          dict set deviations $name $deviation
        }
      }
      lappend spreads $spread
      set worst [expr {max($worst, $spread)}]
    }
    set line [format "port skew: pass %d, %d registers, %.1f ps at the slow and %.1f ps at the fast corner from the mean" \
      $pass [llength $sinks] {*}$spreads]
    puts $line
    set channel [open $file a]
    puts $channel $line
    close $channel
    if {$worst <= $target || $worst >= $previous} {
      break
    }
    set previous $worst

    set swapped 0
    foreach {side step} {late 1 early -1} {
      set chosen {}
      foreach sink $sinks {
        set deviation [dict get $deviations [[lindex $sink 0] getName]]
        if {($side eq "late" && $deviation > $target) || ($side eq "early" && $deviation < -$target)} {
          lappend chosen $sink
        }
      }
      incr swapped [retune_branches $chosen $step $moves]
    }
    if {!$swapped} {
      break
    }
    incr changes $swapped
    eval $refresh
  }
  puts "port skew: $changes changes ([join $moves { and }])"
  return $changes
}
