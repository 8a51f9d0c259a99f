source flow/config.tcl

# a placed database with one fault of each kind that the floorplan check must catch
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $results/3_3_place_dp.odb
set block [ord::get_db_block]

# way 2 turned to face west
foreach inst [$block getInsts] {
  if {[string match {g_way\\\[2\\\]*} [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# a fill bus bit moved off its band
set pin [lindex [[$block findBTerm {fbus_in\[7\]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 60000 $x1 60024

# chain 5 cut after its first flop
set first ""
foreach iterm [[[$block findBTerm {scan_in\[5\]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
  }
}
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

write_db $results/floorplan_faults.odb
