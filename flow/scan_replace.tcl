source flow/config.tcl
set_thread_count $threads

source $platform/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $results/2_2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# synchronizer stages stay plain flops
proc is_synchronizer {name} {
  foreach pattern $::sync_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# DFFHQN and SDFH share size steps and flavours, and SDFH adds SE and SI
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
    continue
  }
  set name [$inst getName]
  if {[is_synchronizer $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan replace: $swapped flops to SDFH, $kept synchronizer stages kept plain"

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left != $kept} {
  error "scan replace: [expr {$left - $kept}] flops other than synchronizer stages are not scan flops"
}

global_connect
write_db $results/2_3_scan.odb
