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
read_db $results/final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $results/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/ipf_func.sdc
set_propagated_clock [all_clocks]

# the registers that the change feeds, and the new gates
set file $reports/eco_endpoints.rpt
file delete $file
foreach pattern {u_regs.acc_rdata_q\[0\]* u_regs.acc_rdata_q\[1\]* u_regs.settings_q\[29\]*} {
  set cells [get_cells $pattern]
  if {[llength $cells] != 1} {
    error "no single register for $pattern"
  }
  set pin [get_pins [get_full_name $cells]/D]
  report_checks -path_delay max -to $pin -scenes slow -fields {slew cap input_pins} -digits 1 >> $file
  report_checks -path_delay min -to $pin -scenes fast -fields {slew cap input_pins} -digits 1 >> $file
}
set names {}
foreach gate [get_cells eco_*] {
  lappend names [get_full_name $gate]
}
if {[llength $names] == 0} {
  error "the database holds no ECO gate"
}
puts "[llength $names] ECO gates: [join [lsort $names] {, }]"
report_worst_slack -max
report_worst_slack -min
