source flow/config.tcl

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$results/final.odb"}]
if {![file exists $database]} {
  puts "area classes: FAIL, no database $database"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# class by master and by the name that the flow's step gave the instance
proc area_class {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    return macros
  }
  if {[string match FILLER* $cell] || [string match DECAP* $cell]} {
    return fillers
  }
  if {[string match TAPCELL* $cell]} {
    return taps
  }
  if {[string match ICG* $cell]} {
    return "clock gates"
  }
  if {[$master isSequential]} {
    return flops
  }
  if {[regexp {^(hold|si_hold)} $name]} {
    return "hold cells"
  }
  set output [$inst findITerm Y]
  if {[regexp {^(clkbuf|clkload|delaybuf|clock_balance|clock_macro)} $name] ||
      ($output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK")} {
    return "clock tree"
  }
  if {[regexp {^(input|output)\d} $name]} {
    return "port buffers"
  }
  if {[regexp {^(place|rebuffer|load_slew|wire|split|max_cap|max_length)\d} $name]} {
    return "repair buffers"
  }
  return logic
}

set areas {}
set counts {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set class [area_class $inst]
  dict incr counts $class
  if {![dict exists $areas $class]} {
    dict set areas $class 0.0
  }
  dict set areas $class [expr {[dict get $areas $class] + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach class {logic flops "clock gates" "clock tree" "hold cells" "port buffers" "repair buffers" taps macros fillers} {
  if {![dict exists $areas $class]} {
    dict set areas $class 0.0
    dict set counts $class 0
  }
  puts [format "area class: %-15s %7d cells %10.1f um2" $class [dict get $counts $class] [dict get $areas $class]]
  if {$class ne "fillers"} {
    set used [expr {$used + [dict get $areas $class]}]
  }
}
puts [format "area class: total %.1f um2 without fillers, %.2f%% of the core's %.1f um2" $used \
  [expr {100.0 * $used / $core_area}] $core_area]
