source flow/config_back.tcl
set_thread_count $threads

source $platform/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results/final.odb
read_spef $results/final.spef
set ::clock_tree_built 1
read_sdc constraints/ipf_func.sdc
set_propagated_clock [all_clocks]

set views $results/views
file mkdir $views

# netlist without fill and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$design.v

write_abstract_lef -bloat_occupied_layers $views/$design.lef
file copy -force $results/final.spef $views/$design.spef
write_sdc -no_timestamp $views/$design.sdc

# each mode's constraints as the final database reads them
foreach mode $modes {
  read_sdc constraints/${design}_$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/${design}_$mode.sdc
}
