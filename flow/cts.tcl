source flow/config_back.tcl
source flow/netlist.tcl
set_thread_count $threads

source $platform/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results/3_3_place_dp.odb
read_sdc constraints/ipf_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells

# every port gets a buffer of its own, so that hold repair can add delay behind an input
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# the functional constraints hold scan_en, which hides its fan-out from repair, so it is freed for it
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# registers split at the median of their longer side until each group fits one leaf
proc sink_groups {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [pin_centre $iterm] x y
    lappend keyed [list $x $y $iterm]
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $keyed]
  set half [expr {[llength $sorted] / 2}]
  set groups {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set iterms {}
    foreach entry $part {
      lappend iterms [lindex $entry 2]
    }
    lappend groups {*}[sink_groups $iterms $size]
  }
  return $groups
}

proc group_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# each clock gate is cloned once for each leaf-sized group of its registers and placed among them. A gate that
# drives its registers through a subtree of its own is clocked a level or more ahead of them, and its enable path,
# launched at the leaves, loses that time.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= $gate_group_size} {
    continue
  }
  set groups [sink_groups $sinks $gate_group_size]
  $gate setLocation {*}[group_centre [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$gate getName]_clone_$index"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_clone_$index"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}[group_centre $group]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "clock gates: $clones clones of [llength $gates] gates, at most $gate_group_size registers each"
global_connect
detailed_placement
estimate_parasitics -placement
# the clones' scan enable pins join the scan enable's net here, so its distribution is repaired again with the
# scan enable free; held at 0, it left one buffer driving 92 pins over 91 um at 0.46 ns slew
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# the tree builder would put the macros on a tree of their own, clocked well before their
# registers, so their clock pins leave the net now and join the register tree below
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend macros $inst
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -repair_clock_nets

# the clock port above a net when only buffers lie between, so no clock gate does
proc free_tree_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# registers below a clock net, through the tree's buffers
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[tree_sinks $output]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# a buffer of the given master between a clock pin and its net
proc buffer_ahead {pin master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_buffer"]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  set input [$pin getNet]
  $pin disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation {*}[pin_centre $pin]
  $buffer setPlacementStatus PLACED
  return $input
}

# registers on the free tree of clk
set free_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [free_tree_port [$clock getNet]] eq "clk"} {
    lappend free_clocks $clock
  }
}

# each macro gets a leaf buffer of its own beside its clock pin, fed from the net that
# feeds the nearest free register leaf, so the macro is clocked with its read registers
set index 0
foreach inst $macros {
  set pin [$inst findITerm clk]
  lassign [pin_centre $pin] x y
  set nearest ""
  set best 0
  foreach clock $free_clocks {
    lassign [pin_centre $clock] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest [$clock getNet]
      set best $distance
    }
  }
  $pin connect [[[driver_of $nearest] findITerm A] getNet]
  buffer_ahead $pin $macro_clock_buffer clock_macro_$index
  puts [format "macro clock: %s beside leaf %s, %.1f um away" [$inst getName] [$nearest getName] \
    [expr {$best / double([$block getDbUnitsPerMicron])}]]
  incr index
}

proc latency {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc latency_range {iterms} {
  set values {}
  foreach iterm $iterms {
    lappend values [latency $iterm]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# gated branches: the tree builder balances them only coarsely, so a clock gate whose registers sit early gets
# buffers ahead of it. A late gate is left where it is, because moving it up the tree loads the net above, and that
# made the prefetch queue's branches later still.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set added 0
for {set pass 0} {$pass < $balance_passes} {incr pass} {
  set target [lindex [latency_range $free_clocks] 2]
  set changed 0
  foreach gate $gates {
    lassign [latency_range [tree_sinks [[$gate findITerm GCLK] getNet]]] early late
    if {($early + $late) / 2 < $target - $balance_tolerance} {
      buffer_ahead [$gate findITerm CLK] $balance_buffer clock_balance_$added
      incr added
      incr changed
    }
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}
puts [format "clock balance: %d buffers ahead of gates, register tree at %.1f ps" $added $target]
global_connect
detailed_placement

# the scan chains in the order of the tree's leaves, ahead of the repairs
source flow/scan_order.tcl

# the port budgets follow the built tree, so the constraints are read again
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/ipf_func.sdc
estimate_parasitics -placement
report_worst_slack -max
report_tns

# setup with SLVT allowed, as at placement; the share is held to the limit below
unset_dont_use $slvt_cells
foreach pattern $dont_use {
  set_dont_use [get_lib_cells */$pattern]
}
# the tree's buffers and inverters are held out of this repair. In the first scan-order run it swapped one branch's
# clock buffers to SLVT, and the skew step could then not bring the core tree under 80 ps.
set tree_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set driver [driver_of $net]
    if {$driver ne "" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      lappend tree_drivers $driver
    }
  }
}
if {[llength $tree_drivers] < 100} {
  error "the tree has [llength $tree_drivers] buffers and inverters on clock nets"
}
foreach driver $tree_drivers {
  $driver setDoNotTouch 1
}
puts "setup repair: [llength $tree_drivers] buffers and inverters of the tree held"
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_percent -verbose
foreach driver $tree_drivers {
  $driver setDoNotTouch 0
}

# core cells by threshold voltage
proc flavour_counts {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> tag] && [[$inst getMaster] getType] eq "CORE"} {
      dict incr counts $tag
    }
  }
  return $counts
}

proc slvt_share {} {
  set counts [flavour_counts]
  return [expr {double([dict get $counts SL]) / [tcl::mathop::+ {*}[dict values $counts]]}]
}
puts [format "SLVT share after setup repair: %.1f%%" [expr {100 * [slvt_share]}]]

# over the specification's SLVT share, the SLVT cells with the most slack go back to LVT
set counts [flavour_counts]
set excess [expr {[dict get $counts SL] - int(floor($slvt_limit * [tcl::mathop::+ {*}[dict values $counts]]))}]
if {$excess > 0} {
  set ranked {}
  foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      set slack 1e9
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set pin_slack [get_property $pin slack_max]
        if {[string is double -strict $pin_slack]} {
          set slack [expr {min($slack, $pin_slack)}]
        }
      }
      lappend ranked [list $slack $inst]
    }
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    set inst [lindex $entry 1]
    $inst swapMaster [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] {_L}]]
  }
  puts [format "SLVT share after %d cells went back to LVT: %.1f%%" $excess [expr {100 * [slvt_share]}]]
}

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_design_area
write_db $results/4_1_cts.odb

set file $reports/4_1_cts.rpt
report_worst_slack -max > $file
report_tns >> $file
report_checks -path_delay max -group_path_count 5 -format end >> $file
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $file
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "func: setup WNS %.1f ps, TNS %.1f ps; SLVT %.1f%% of cells" $worst $total [expr {100 * [slvt_share]}]]
