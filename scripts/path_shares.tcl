source flow/config_back.tcl

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$results/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$results/final.spef"}]
set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 5}]
foreach file [list $database $spef] {
  if {![file exists $file]} {
    puts "path shares: FAIL, no $file"
    exit 1
  }
}
source $platform/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/ipf_func.sdc
set_propagated_clock [all_clocks]

# the data path of each of the worst setup endpoints, split into cell and wire delay
set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set points {}
  foreach point [get_property $path points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  lappend rows [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property $path slack] $points]
}
foreach row [lrange [lsort -real -index 2 $rows] 0 [expr {$count - 1}]] {
  lassign $row start end slack points
  set cell 0.0
  set wire 0.0
  set stages 0
  set previous [lindex $points 0 1]
  foreach point [lrange $points 1 end] {
    lassign $point pin arrival
    set delay [expr {$arrival - $previous}]
    if {[get_property $pin direction] eq "output"} {
      set cell [expr {$cell + $delay}]
      incr stages
    } else {
      set wire [expr {$wire + $delay}]
    }
    set previous $arrival
  }
  set total [expr {$cell + $wire}]
  puts [format "path: %s to %s, slack %.1f ps, %d stages, data path %.1f ps, cells %.1f ps (%.0f%%), wires %.1f ps (%.0f%%)" \
    $start $end $slack $stages $total $cell [expr {100 * $cell / $total}] $wire [expr {100 * $wire / $total}]]
}
