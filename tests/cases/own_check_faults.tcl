source flow/config.tcl

# a placed database with the faults of one kind (FAULT) that the scan, reset, Vt or synchronizer check must catch
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$results/3_3_place_dp.odb"}]
set fault $::env(FAULT)
set faults $::env(FAULT_DIR)
file mkdir $faults
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]

# the flops of a chain in order, through buffers and inverters on the scan path
proc chain_flops {block chain} {
  set flops {}
  # the port's name is escaped in the placed database and plain in the finished one
  set port [$block findBTerm [format {scan_in\[%d\]} $chain]]
  if {$port eq "NULL"} {
    set port [$block findBTerm [format {scan_in[%d]} $chain]]
  }
  set nets [list [$port getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
        set next [[$inst findITerm QN] getNet]
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      } else {
        continue
      }
      # an output left open ends the walk
      if {$next ne "NULL"} {
        lappend nets $next
      }
    }
  }
  return $flops
}

# scan enable: one flop in the middle of chain 7 has its SE tied low, which only the shift simulation sees
if {$fault eq "scan_enable"} {
  set flops [chain_flops $block 7]
  set victim [lindex $flops [expr {[llength $flops] / 2}]]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tie_low 0]] scan_fault_tie]
  set low [odb::dbNet_create $block scan_fault_low]
  [$tie findITerm [lindex $tie_low 1]] connect $low
  [$victim findITerm SE] disconnect
  [$victim findITerm SE] connect $low
  puts "scan enable fault: SE of [$victim getName], flop [expr {[llength $flops] / 2 + 1}] of chain 7, tied low"
}

# chain structure: a flop of chain 3 moved to reg_clk, and the last flop of chain 12 named as a synchronizer stage
if {$fault eq "scan_structure"} {
  set moved [lindex [chain_flops $block 3] 10]
  [$moved findITerm CLK] disconnect
  [$moved findITerm CLK] connect [[$block findBTerm reg_clk] getNet]
  set last [lindex [chain_flops $block 12] end]
  $last rename u_reg_port.u_fault_sync.second_q
  puts "chain structure faults: [$moved getName] on reg_clk in chain 3, chain 12 ends on [$last getName]"
}

# reset: the flop behind reg_ack loses its data input, so reg_ack stays unknown
if {$fault eq "reset"} {
  set net [[$block findBTerm reg_ack] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] findMTerm D] ne "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver eq "" || [[$driver getMaster] findMTerm D] eq "NULL"} {
    error "no flop found behind reg_ack"
  }
  [$driver findITerm D] disconnect
  puts "reset fault: D of [$driver getName] behind reg_ack left open"
}

# threshold flavour: a third of the logic cells turned to SLVT
if {$fault eq "vt"} {
  set swapped 0
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavour] || [string match TAPCELL* $name]} {
      continue
    }
    if {[incr count] % 3} {
      continue
    }
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
  puts "vt fault: $swapped cells turned to SLVT"
}

# synchronizer stages: the core reset synchronizer's first stage moved 40 um west of its second stage, which only the
# synchronizer check sees
if {$fault eq "synchronizer"} {
  set first [$block findInst {u_core_reset.first_q$_DFF_P_}]
  if {$first eq "NULL"} {
    error "no u_core_reset.first_q in $database"
  }
  lassign [$first getLocation] x y
  $first setPlacementStatus PLACED
  $first setLocation [expr {$x - 40000}] $y
  puts "synchronizer fault: [$first getName] moved 40 um west"
}

if {$fault ni {scan_enable scan_structure reset vt synchronizer}} {
  error "no fault of kind $fault"
}
write_db $faults/${fault}_fault.odb
