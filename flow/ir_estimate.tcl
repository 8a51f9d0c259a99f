source flow/config.tcl
set_thread_count $threads

# no Liberty is read: with it, the solver adds each cell's own Liberty power on top of the figures below
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $results/2_2_pdn.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet and cut resistance from the platform's extraction figures (kohm per um of minimum width,
# kohm per cut). The platform leaves M8 and M9 out, which stops the solver (PSM-0021), so they
# take the extraction rules' 8.4e-3 and 8.9e-3.
set figures [dict create M8 8.4e-3 M9 8.9e-3]
set channel [open $platform/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_layer_rc -(?:layer|via) (\S+) -resistance (\S+)} $line -> layer value]} {
    dict set figures $layer $value
  }
}
close $channel
dict for {name value} $figures {
  set layer [$tech findLayer $name]
  set ohms [expr {$value * 1e3}]
  if {[$layer getType] eq "ROUTING"} {
    set ohms [expr {$ohms * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
  }
  $layer setResistance $ohms
  puts [format "resistance %s %.4g ohm" $name $ohms]
}

# estimated power: the macros at full access over their footprints, and the rest of the
# block spread evenly over the rows through the tap cells, since no cell is placed yet
set scale [expr {[info exists ::env(POWER_SCALE)] ? $::env(POWER_SCALE) : 1.0}]
set total_mw [expr {56.0 * $scale}]
set macro_mw [dict create fakeram_256x64 3.0 fakeram7_256x32 2.0]
set taps {}
set spent 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set power [expr {[dict get $macro_mw $master] * $scale}]
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$power * 1e-3}]
    set spent [expr {$spent + $power}]
  } elseif {$master eq $tap_cell} {
    lappend taps $inst
  }
}
set share [expr {($total_mw - $spent) / [llength $taps]}]
foreach inst $taps {
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$share * 1e-3}]
}
puts [format "estimated power: %.1f mW in macros, %.1f mW over %d tap cells, %.1f mW in all" \
  $spent [expr {$share * [llength $taps]}] [llength $taps] $total_mw]

# fed at the bump feed points only, which are the supply pins on M9
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $reports/ir_$net.csv
}
