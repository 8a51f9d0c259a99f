source flow/config_back.tcl
set_thread_count $threads

source $platform/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# release 1.1's final database, as make rebuilds it from the frozen scripts
set start $::env(START_DB)
read_db $start
set db [ord::get_db]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $start].spef
}
set ::clock_tree_built 1
read_sdc constraints/ipf_func.sdc
set_propagated_clock [all_clocks]

# registers by their RTL names, without the escapes and the cell suffix that synthesis added
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    regsub -all {\\} [$inst getName] {} name
    regsub {\$.*$} $name {} name
    dict set registers $name $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the start database"
  }
  return [dict get $::registers $name]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is unconnected"
  }
  return $net
}

# the flops store D and drive QN, so a register's QN net carries its inverse
set addr_low {}
set addr_high {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend addr_low [pin_net [register "u_reg_port.acc_addr_q\[$bit\]"] QN]
  lappend addr_high [pin_net [register "u_reg_port.acc_addr_q\[[expr {$bit + 4}]\]"] QN]
}
set write_n [pin_net [register u_reg_port.acc_write_q] QN]
set valid_n [pin_net [register u_reg_port.acc_valid_q] QN]
set id_bit0 [register "u_regs.acc_rdata_q\[0\]"]
set id_bit1 [register "u_regs.acc_rdata_q\[1\]"]
set pf_enable [register "u_regs.settings_q\[29\]"]
set endpoints [list $id_bit0 $id_bit1 $pf_enable]

# the inverse of the core reset near pf_enable: the reset register's QN net already drives a long tree, so the
# nearest net of the same polarity behind its buffers and inverter pairs is taken
proc reset_copies {net inverted} {
  set copies {}
  if {!$inverted} {
    lappend copies $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set flip 0
    } elseif {[regexp {^INV} $master]} {
      set flip 1
    } else {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend copies {*}[reset_copies [$output getNet] [expr {$inverted ^ $flip}]]
    }
  }
  return $copies
}
lassign [$pf_enable getLocation] target_x target_y
set reset_n NULL
set best 0
foreach net [reset_copies [pin_net [register u_core_reset.reset_q] QN] 0] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$reset_n eq "NULL" || $distance < $best} {
        set reset_n $net
        set best $distance
      }
    }
  }
}
puts "inverse core reset for pf_enable: [$reset_n getName], driven [expr {$best / 1000.0}] um from it"

# timing at the changed registers before the change
set file $reports/5_3_eco.rpt
file delete $file
foreach inst $endpoints {
  set pin [get_pins [$inst getName]/D]
  report_checks -path_delay max -to $pin -scenes slow -format end >> $file
  report_checks -path_delay min -to $pin -scenes fast -format end >> $file
}

# fill goes back in the finishing step
remove_fillers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# new gates of the kit's regular flavour, each placed at the middle of the cells that it connects; a gate's name
# ends in its function, so that no gate shares a name with a net in the netlist
set added {}
set touched {}
proc add_gate {name master pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_R] $name]
  set x 0
  set y 0
  set count 0
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    lappend ::touched $net
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {$other ne $inst && [llength [$other getLocation]] == 2 && [$other getPlacementStatus] ne "NONE"} {
        lassign [$other getLocation] ox oy
        incr x $ox
        incr y $oy
        incr count
      }
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::touched $net
  return $net
}
# the register's D pin moves to a new net, and its old net is returned for the gate in front
proc cut_data {inst name} {
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  lappend ::touched $old
  set new [new_net $name]
  $iterm connect $new
  return [list $old $new]
}

# ID read select: a read of address 0x00 in the access cycle
set low_zero [new_net eco_id_addr_low_zero]
set high_zero [new_net eco_id_addr_high_zero]
set read_n [new_net eco_id_read_n]
set select [new_net eco_id_select]
set select_n [new_net eco_id_select_n]
add_gate eco_id_addr_low_and AND4x1 [list A [lindex $addr_low 0] B [lindex $addr_low 1] C [lindex $addr_low 2] \
  D [lindex $addr_low 3] Y $low_zero]
add_gate eco_id_addr_high_and AND4x1 [list A [lindex $addr_high 0] B [lindex $addr_high 1] C [lindex $addr_high 2] \
  D [lindex $addr_high 3] Y $high_zero]
add_gate eco_id_read_nand NAND3x1 [list A $low_zero B $high_zero C $write_n Y $read_n]
add_gate eco_id_select_nor NOR2x1 [list A $read_n B $valid_n Y $select]
add_gate eco_id_select_or OR2x2 [list A $read_n B $valid_n Y $select_n]

# ID 0x4950_4602: read data bit 0 cleared and bit 1 set on an ID read
lassign [cut_data $id_bit0 eco_id_bit0] old new
add_gate eco_id_bit0_and AND2x2 [list A $old B $select_n Y $new]
lassign [cut_data $id_bit1 eco_id_bit1] old new
add_gate eco_id_bit1_or OR2x2 [list A $old B $select Y $new]

# CONTROL resets to 0x2: pf_enable cleared while the core reset is asserted. Its clock gate already opens on reset,
# and the next value is unchanged otherwise.
lassign [cut_data $pf_enable eco_pf_enable_reset] old new
add_gate eco_pf_enable_reset_and AND2x2 [list A $old B $reset_n Y $new]

# only the new gates move: the start cells are locked while the placer legalizes them
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  puts "[$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

# every net whose pins changed is routed again
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "[llength $added] gates added, [llength $touched] nets to route again"

# the nets for the detailed router, by name
set channel [open $results/5_3_eco_nets.txt w]
foreach net $touched {
  puts $channel [$net getName]
}
close $channel
# access points of every pin, new gates included, for the detailed router in the next stage
pin_access
write_db $results/5_3_eco_placed.odb
