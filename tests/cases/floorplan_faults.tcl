source flow/config.tcl

# a placed database with one fault of each kind that the floorplan check must catch
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db [expr {[info exists ::env(DB)] ? $::env(DB) : "$results/3_3_place_dp.odb"}]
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
set pin [lindex [[$block findBTerm {fbus_in[7]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 60000 $x1 60024

# chain 5 cut after its first flop
set first ""
foreach iterm [[[$block findBTerm {scan_in[5]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
  }
}
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

# way 5 moved onto way 4
set way4 ""
foreach inst [$block getInsts] {
  if {[string match {g_way\\\[4\\\]*} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set way4 $inst
  }
}
foreach inst [$block getInsts] {
  if {[string match {g_way\\\[5\\\]*} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set origin [$way4 getOrigin]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $origin 0] + 2000}] [lindex $origin 1]
    $inst setPlacementStatus FIRM
  }
}

# one tap cell off the ground net
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
        $iterm disconnect
      }
    }
    break
  }
}

# utilization over the target: unplaced logic cells added to 53% of the core, while fillers stay uncounted
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set extra [[ord::get_db] findMaster DFFHQNx3_ASAP7_75t_R]
set size [expr {double([$extra getWidth]) * [$extra getHeight] / $dbu / $dbu}]
set count [expr {int(ceil((0.53 * $core_area - $used) / $size))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $extra utilization_fault_$i
}
puts [format "utilization fault: %d cells of %.3f um2 added to %.0f um2" $count $size $used]

write_db $results/floorplan_faults.odb
