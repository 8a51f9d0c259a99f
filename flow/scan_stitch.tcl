source flow/config.tcl
set_thread_count $threads

source $platform/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $results/3_1_place_gp.odb
set block [ord::get_db_block]

# the clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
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
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

# scan flops by clock domain
set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "scan: [$inst getName] is clocked from '$port'"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a chain runs up the west half of its area and down the east half, so both ends lie south
proc route_chain {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set up [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
  return [lmap flop [concat $up $down] {lindex $flop 0}]
}

# chain 0 takes the reg_clk domain, and the clk domain is cut into strips of equal count from west to east
set chains [list [route_chain [dict get $domains reg_clk]]]
set core [lsort -integer -index 1 [dict get $domains clk]]
set strips [expr {$scan_chains - 1}]
for {set strip 0} {$strip < $strips} {incr strip} {
  set first [expr {$strip * [llength $core] / $strips}]
  set last [expr {($strip + 1) * [llength $core] / $strips - 1}]
  lappend chains [route_chain [lrange $core $first $last]]
}

# stitch: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
set orphans {}
set chain 0
foreach flops $chains {
  if {![llength $flops]} {
    error "scan: chain $chain is empty"
  }
  set previous [[$block findBTerm [format {scan_in[%d]} $chain]] getNet]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out [$block findBTerm [format {scan_out[%d]} $chain]]
  lappend orphans [[$out getNet] getName]
  $out disconnect
  $out connect $previous
  puts "scan chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  incr chain
}

# the tie cells and buffers that held scan_out low now drive nothing
set removed 0
while {[llength $orphans]} {
  set net [$block findNet [lindex $orphans 0]]
  set orphans [lrange $orphans 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend orphans [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "scan: removed $removed cells that tied scan_out low"

write_db $results/3_2_scan_stitch.odb
