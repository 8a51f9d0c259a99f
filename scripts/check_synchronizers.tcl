source flow/config_back.tcl

# each synchronizer stage within the skew step's reach of its next stage, on a database (the final one by default)
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$results/final.odb"}]
if {![file exists $database]} {
  puts "synchronizers: FAIL, no database $database"
  exit 1
}
source $platform/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
if {[catch {read_db $database} message]} {
  puts "synchronizers: FAIL, cannot read $database: $message"
  exit 1
}
source flow/netlist.tcl
source flow/synchronizers.tcl
if {[catch {check_synchronizers $synchronizer_reach} message]} {
  puts "synchronizers: FAIL, $message"
  exit 1
}
puts "synchronizers: pass"
