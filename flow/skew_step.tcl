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
      set members {}
      set level {}
      foreach entry $arrivals {
        lassign $entry arrival sink
        if {($side eq "late" && $arrival > $earliest + $target) ||
            ($side eq "early" && $arrival < $latest - $target)} {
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
    incr changes $swapped
    eval $refresh
  }
  puts "clock skew: $changes changes ([join $moves { and }])"
  return $changes
}
