source flow/config.tcl

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$results/3_3_place_dp.odb"}]
set work $::env(SCAN_WORK)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]

# the clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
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

proc is_synchronizer {name} {
  foreach pattern $::sync_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the scan inputs and ports that a net reaches through buffers and inverters, each with its inversions
proc scan_reach {net} {
  set found {}
  set ports {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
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

# every scan flop once, for the totals
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}

# each chain from its scan_in through SI and QN to its scan_out
set faults {}
set table [open $work/chains.txt w]
set stitched 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in [$block findBTerm [format {scan_in[%d]} $chain]]
  set out [format {scan_out[%d]} $chain]
  if {$in eq "NULL" || [$block findBTerm $out] eq "NULL"} {
    lappend faults "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$in getNet]
  set length 0
  set inversions 0
  set clocks {}
  set first ""
  set last ""
  set ending -1
  while {1} {
    lassign [scan_reach $net] found ports
    if {[llength $found] > 1} {
      lappend faults "chain $chain forks after $length flops"
      break
    }
    if {![llength $found]} {
      foreach port $ports {
        if {[lindex $port 0] eq $out} {
          set ending [lindex $port 1]
        }
      }
      break
    }
    lassign [lindex $found 0] flop parity
    incr length
    incr inversions [expr {$parity + 1}]
    if {$length > $scan_flops} {
      lappend faults "chain $chain loops"
      break
    }
    if {$first eq ""} {
      set first [$flop getName]
    }
    set last [$flop getName]
    if {[is_synchronizer $last]} {
      lappend faults "chain $chain holds the synchronizer flop $last"
    }
    dict incr clocks [clock_port [[$flop findITerm CLK] getNet]]
    set net [[$flop findITerm QN] getNet]
  }
  if {$ending < 0} {
    lappend faults "chain $chain does not end on $out"
  } else {
    incr inversions $ending
  }
  set wanted [expr {$chain == 0 ? "reg_clk" : "clk"}]
  if {[dict keys $clocks] ne $wanted} {
    lappend faults "chain $chain is clocked from [join [dict keys $clocks] {, }], not $wanted alone"
  }
  puts $table [list $chain $length [expr {$inversions % 2}] [join [dict keys $clocks] +] $first $last]
  puts [format "chain %2d: %4d flops, %s, %s to %s" $chain $length [join [dict keys $clocks] +] $first $last]
  incr stitched $length
}
close $table
if {$stitched != $scan_flops} {
  lappend faults "the chains hold $stitched of $scan_flops scan flops"
}

foreach fault $faults {
  puts "fault: $fault"
}
puts "structure: $scan_chains chains, $stitched of $scan_flops scan flops, [llength $faults] faults"

if {![info exists ::env(NETLIST)]} {
  write_verilog $work/netlist.v
}
if {[llength $faults]} {
  exit 1
}
