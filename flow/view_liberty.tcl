source flow/config_back.tcl
set_thread_count $threads

# one corner a session, so that each view keeps its own clock-to-output times
set corner $::env(CORNER)
source $platform/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set typical_libs [concat [corner_libs TT $vt_tags] $macro_libs]
foreach lib [dict get [list slow $slow_libs typical $typical_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_db $results/final.odb
read_spef $results/final.spef

# write_timing_model would count the outside driver into every arc, so the view is written
# from the constraints without set_driving_cell
rename set_driving_cell set_driving_cell_from_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/ipf_func.sdc
rename set_driving_cell {}
rename set_driving_cell_from_sdc set_driving_cell
set_propagated_clock [all_clocks]

# the model includes source latency, which belongs to the chip
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $results/views/${design}_$corner.lib
