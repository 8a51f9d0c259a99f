source flow/config.tcl

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$results/3_3_place_dp.odb"}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $database
write_verilog $::env(RESET_WORK)/netlist.v
