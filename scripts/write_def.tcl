source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(DB)
write_def $::env(DEF)
