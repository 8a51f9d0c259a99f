source flow/config.tcl

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$results/3_3_place_dp.odb"}]
set work $::env(SCAN_WORK)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]

source flow/netlist.tcl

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
  set walk [chain_walk $block $chain]
  lappend faults {*}[dict get $walk faults]
  set flops [dict get $walk flops]
  set length [llength $flops]
  set inversions [dict get $walk inversions]
  set first [expr {$length ? [[lindex $flops 0] getName] : ""}]
  set last [expr {$length ? [[lindex $flops end] getName] : ""}]
  set clocks {}
  foreach flop $flops {
    if {[is_synchronizer [$flop getName]]} {
      lappend faults "chain $chain holds the synchronizer flop [$flop getName]"
    }
    dict incr clocks [clock_port [[$flop findITerm CLK] getNet]]
  }
  if {[dict get $walk ending] >= 0} {
    incr inversions [dict get $walk ending]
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
