# usage: FLOW_DIR=folder openroad -no_init -exit scripts/grid_variant_pdn.tcl
# the power grid without the macro row's extra strength, for the comparison of timing with and without it: the
# macro grid at the core's strap pitches and no extra pairs in the channels. Everything else is flow/pdn.tcl.
rename add_pdn_stripe add_pdn_stripe_flow
proc add_pdn_stripe {args} {
  if {[lsearch -exact $args -number_of_straps] >= 0} {
    return
  }
  set grid [lsearch -exact $args -grid]
  set pitch [lsearch -exact $args -pitch]
  if {$grid >= 0 && [lindex $args $grid+1] eq "macros"} {
    lset args $pitch+1 [expr {2 * [lindex $args $pitch+1]}]
  }
  add_pdn_stripe_flow {*}$args
}
source flow/pdn.tcl
