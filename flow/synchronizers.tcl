# Synchronizer stages together: the skew step (flow/skew.tcl) moves them, and scripts/check_synchronizers.tcl checks
# a database.
#
# The global placement of release 1.1 put the register port's reset synchronizer's
# first stage beside the reg_rst_n input buffer at x = 85 um, 98 um from its second stage, with an inverter and a
# buffer between them on the way; its clock pin hung 75.5 um from its leaf buffer and read 61.5 ps of slew at the
# typical corner after routing, against the specification's 60 ps. A first stage that lies farther than
# synchronizer_reach from its next stage moves beside it, with the cells between them; the asynchronous input then
# travels the distance instead, under its own max-delay bound. The tree's connections are unchanged.

# the greatest distance between a synchronizer's stages, in um
set synchronizer_reach 10.0

# the next synchronizer stage after a synchronizer flop, through buffers, delay cells and inverters that each drive
# one load, with those cells in order; empty where the output goes elsewhere or to more than one load
proc synchronizer_next {inst} {
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  set net [$output getNet]
  set cells {}
  for {set depth 0} {$depth < 16} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      return {}
    }
    set load [[lindex $loads 0] getInst]
    set master [$load getMaster]
    if {[$master isSequential] && [is_synchronizer [$load getName]]} {
      return [list $load $cells]
    }
    if {![regexp {^(BUF|HB|INV)} [$master getName]]} {
      return {}
    }
    lappend cells $load
    set net [[$load findITerm Y] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

# distance in um between two instances' origins
proc instance_distance {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  return [expr {(abs($x0 - $x1) + abs($y0 - $y1)) / 1000.0}]
}

proc gather_synchronizers {reach file} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    if {![is_synchronizer [$inst getName]]} {
      continue
    }
    set next [synchronizer_next $inst]
    if {![llength $next]} {
      continue
    }
    lassign $next stage cells
    set distance [instance_distance $inst $stage]
    if {$distance <= $reach} {
      continue
    }
    lassign [$stage getLocation] x y
    foreach cell [concat [list $inst] $cells] {
      $cell setPlacementStatus PLACED
      $cell setLocation $x $y
    }
    lappend moved [list $inst $stage $distance]
  }
  if {[llength $moved]} {
    detailed_placement
  }
  set channel [open $file a]
  foreach entry $moved {
    lassign $entry inst stage distance
    set line [format "synchronizer stages: %s moved beside %s, %.1f um to %.1f um" [$inst getName] [$stage getName] \
      $distance [instance_distance $inst $stage]]
    puts $line
    puts $channel $line
  }
  close $channel
  return [llength $moved]
}

# every synchronizer stage within the reach of its next stage, or an error naming the first that is not
proc check_synchronizers {reach} {
  set block [ord::get_db_block]
  set pairs 0
  foreach inst [$block getInsts] {
    if {![is_synchronizer [$inst getName]] || ![llength [set next [synchronizer_next $inst]]]} {
      continue
    }
    incr pairs
    if {[instance_distance $inst [lindex $next 0]] > $reach} {
      error [format "synchronizer stages: %s lies %.1f um from %s, over %.1f um" [$inst getName] \
        [instance_distance $inst [lindex $next 0]] [[lindex $next 0] getName] $reach]
    }
  }
  if {!$pairs} {
    error "synchronizer stages: no pair of stages found"
  }
  puts [format "synchronizer stages: %d pairs within %.1f um" $pairs $reach]
}
