source flow/config.tcl
set_thread_count $threads

source $platform/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $results/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# offset of a strap pair whose VDD centre lies at first, counted from the core's edge
proc pair_offset {first width pitch} {
  set offset [expr {$first - $width / 2.0 - $::core_margin}]
  while {$offset - $pitch > 0} {
    set offset [expr {$offset - $pitch}]
  }
  return [format %.3f $offset]
}

# M8 and M9 mesh: three pairs a bump pitch, so every 16 um landing covers a strap of each rail
set mesh_spacing [format %.3f [expr {$mesh_pitch / 2.0 - $mesh_width}]]
set mesh_first [expr {$bump_first - $mesh_pitch / 4.0}]
set mesh_offset [pair_offset $mesh_first $mesh_width $mesh_pitch]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.416 -pitch 6.666 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the deck's via spacing on V6 and the wire check on V8 need wider cut pitches than pdngen's
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro row: twice the strap density on M5 to M7, down to the macros' M4 supply pins
set halo [list $macro_halo 0 $macro_halo 0]
define_pdn_grid -name macros -macro -cells $macro_masters -halo $halo -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.416 -pitch 3.333 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

# channels between macros: one more pair midway between the core pairs on M5 and M7
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set edges [lsort -real -index 0 $edges]
set channels {}
foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
  set left [lindex $west 1]
  set right [lindex $east 0]
  if {$right - $left > 2 * $back_gap} {
    lappend channels [list $left $right]
  }
}
foreach {layer width spacing pitch} {M5 0.12 0.072 4.32 M7 0.544 0.416 6.666} {
  set base [expr {$core_margin + 1.5 + $pitch / 2.0}]
  foreach channel $channels {
    lassign $channel left right
    set first [expr {$base + ceil(($left + $macro_halo - $base) / $pitch) * $pitch}]
    set count [expr {int(($right - $macro_halo - $first) / $pitch) + 1}]
    if {$count > 0} {
      add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
        -offset [format %.3f [expr {$first - $core_margin}]] -number_of_straps $count
    }
  }
}

pdngen

# bump feed points: each bump's own rail on M9 under its landing, kept as the supply pins
set m9 [[ord::get_db_tech] findLayer M9]
set sources [open $results/bump_sources.tsv w]
set columns [expr {int($die_width / $bump_pitch)}]
set rows [expr {int($die_height / $bump_pitch)}]
set half [expr {$bump_landing / 2.0}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set net [$block findNet [expr {($i + $j) % 2 ? "VSS" : "VDD"}]]
    set term [$block findBTerm [$net getName]]
    if {$term eq "NULL"} {
      set term [odb::dbBTerm_create $net [$net getName]]
      $term setIoType INOUT
      $term setSigType [expr {[$net getName] eq "VDD" ? "POWER" : "GROUND"}]
      set pin [odb::dbBPin_create $term]
      $pin setPlacementStatus FIRM
    }
    set pin [lindex [$term getBPins] 0]
    set centre_x [expr {$bump_first + $i * $bump_pitch}]
    set centre_y [expr {$bump_first + $j * $bump_pitch}]
    set low [expr {int(round(($centre_y - $half) * $dbu))}]
    set high [expr {int(round(($centre_y + $half) * $dbu))}]
    set found 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {abs($x - $centre_x) > $half} {
          continue
        }
        odb::dbBox_create $pin $m9 [$box xMin] $low [$box xMax] $high
        foreach step {-6.4 -3.2 0 3.2 6.4} {
          puts $sources [format "%s\tM9\t%.3f\t%.3f" [$net getName] $x [expr {$centre_y + $step}]]
        }
        incr found
      }
    }
    if {!$found} {
      error "bump ($i, $j): no [$net getName] strap on M9 under its landing"
    }
  }
}
close $sources

check_power_grid -net VDD
check_power_grid -net VSS
write_db $results/2_2_pdn.odb
