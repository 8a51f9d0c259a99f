# driver of a net, "" where none
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# clock port behind a clock net, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set pin [$driver findITerm $input]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      return ""
    }
    set net [$pin getNet]
  }
  return ""
}

# synchronizer flops
proc is_synchronizer {name} {
  foreach pattern $::sync_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# scan inputs and ports that a net reaches through buffers, delay cells and inverters, each with its parity
proc scan_reach {net} {
  set found {}
  set ports {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ports [list [$bterm getName] $parity]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $inst $parity]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $parity]
      } elseif {[regexp {^INV} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
      }
    }
  }
  return [list $found $ports]
}

# one scan chain from scan_in through SI and QN: its flops in shift order, the inversions up to the last flop's
# output, those from there to scan_out (-1 where it is not reached), and its faults
proc chain_walk {block chain} {
  set walk [dict create flops {} inversions 0 ending -1 faults {}]
  set in [$block findBTerm [format {scan_in[%d]} $chain]]
  set out [format {scan_out[%d]} $chain]
  if {$in eq "NULL" || [$block findBTerm $out] eq "NULL"} {
    dict lappend walk faults "chain $chain has no scan_in or scan_out port"
    return $walk
  }
  set net [$in getNet]
  set seen {}
  set inversions 0
  while {1} {
    lassign [scan_reach $net] found ports
    if {[llength $found] > 1} {
      dict lappend walk faults "chain $chain forks after [llength [dict get $walk flops]] flops"
      break
    }
    if {![llength $found]} {
      foreach port $ports {
        if {[lindex $port 0] eq $out} {
          dict set walk ending [lindex $port 1]
        }
      }
      break
    }
    lassign [lindex $found 0] flop parity
    if {[dict exists $seen [$flop getName]]} {
      dict lappend walk faults "chain $chain loops at [$flop getName]"
      break
    }
    dict set seen [$flop getName] 1
    dict lappend walk flops $flop
    incr inversions [expr {$parity + 1}]
    set net [[$flop findITerm QN] getNet]
  }
  dict set walk inversions $inversions
  if {[dict get $walk ending] < 0 && ![llength [dict get $walk faults]]} {
    dict lappend walk faults "chain $chain does not end on $out"
  }
  return $walk
}
