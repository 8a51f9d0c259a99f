# leaf buffer, or clock gate, of a flop
proc scan_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [driver_of $net]
  return [expr {$driver eq "" ? "" : [$driver getName]}]
}

proc scan_centre {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# links across leaves, and scan wire length in um between placed centres
proc scan_links {chains leaves} {
  set across 0
  set length 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach flops $chains {
    set previous ""
    foreach flop $flops {
      if {$previous ne ""} {
        if {[dict get $leaves [$previous getName]] ne [dict get $leaves [$flop getName]]} {
          incr across
        }
        lassign [scan_centre $previous] x0 y0
        lassign [scan_centre $flop] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous $flop
    }
  }
  return [list $across [expr {double($length) / $dbu}]]
}

# chains as stitched
set scan_chain_flops {}
set scan_leaves {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set walk [chain_walk $block $chain]
  if {[llength [dict get $walk faults]]} {
    error "scan order: [join [dict get $walk faults] {; }]"
  }
  set flops [dict get $walk flops]
  foreach flop $flops {
    dict set scan_leaves [$flop getName] [scan_leaf $flop]
  }
  lappend scan_chain_flops $flops
}
lassign [scan_links $scan_chain_flops $scan_leaves] across_before length_before

# each chain's next flop is the earliest one under the last flop's leaf within the window, else the earliest one.
# The first and last flops stay, so the chains keep their ports, lengths and inversions.
set scan_orders {}
foreach flops $scan_chain_flops {
  if {[llength $flops] < 3} {
    lappend scan_orders $flops
    continue
  }
  set order [list [lindex $flops 0]]
  set remaining [lrange $flops 1 end-1]
  set leaf [dict get $scan_leaves [[lindex $flops 0] getName]]
  while {[llength $remaining]} {
    set pick 0
    set window [expr {min($scan_order_window, [llength $remaining])}]
    for {set index 0} {$index < $window} {incr index} {
      if {[dict get $scan_leaves [[lindex $remaining $index] getName]] eq $leaf} {
        set pick $index
        break
      }
    }
    set flop [lindex $remaining $pick]
    set remaining [lreplace $remaining $pick $pick]
    lappend order $flop
    set leaf [dict get $scan_leaves [$flop getName]]
  }
  lappend order [lindex $flops end]
  lappend scan_orders $order
}

# rewiring, and the repair cells left without a load
set scan_moved 0
set scan_orphans {}
foreach order $scan_orders {
  set previous ""
  foreach flop $order {
    if {$previous ne ""} {
      set si [$flop findITerm SI]
      set wanted [[$previous findITerm QN] getNet]
      if {$wanted eq "NULL"} {
        error "scan order: [$previous getName] has no QN net"
      }
      set old [$si getNet]
      if {$old ne $wanted} {
        $si disconnect
        $si connect $wanted
        if {$old ne "NULL"} {
          lappend scan_orphans [$old getName]
        }
        incr scan_moved
      }
    }
    set previous $flop
  }
}
set scan_removed 0
while {[llength $scan_orphans]} {
  set net [$block findNet [lindex $scan_orphans 0]]
  set scan_orphans [lrange $scan_orphans 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || $driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr scan_removed
  if {$input ne "NULL"} {
    lappend scan_orphans [$input getName]
  }
}

# read back
set scan_walked {}
set chain 0
foreach order $scan_orders {
  set walk [chain_walk $block $chain]
  if {[llength [dict get $walk faults]] || [dict get $walk flops] ne $order} {
    error "scan order: chain $chain does not read back as written [dict get $walk faults]"
  }
  lappend scan_walked [dict get $walk flops]
  incr chain
}
lassign [scan_links $scan_walked $scan_leaves] across_after length_after

set scan_report [open $reports/4_1_scan_order.rpt w]
foreach channel [list stdout $scan_report] {
  puts $channel [format "scan order: window %d, %d scan inputs moved, %d cells removed" \
    $scan_order_window $scan_moved $scan_removed]
  puts $channel [format "scan order: links across leaves %d before, %d after; scan wires %.0f um before, %.0f um after" \
    $across_before $across_after $length_before $length_after]
}
set chain 0
foreach order $scan_walked {
  puts $scan_report [format "chain %2d: %4d flops, %s to %s" $chain [llength $order] [[lindex $order 0] getName] \
    [[lindex $order end] getName]]
  incr chain
}
close $scan_report
