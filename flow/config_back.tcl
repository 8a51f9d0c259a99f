source flow/config.tcl

# clock tree
set port_buffer BUFx4_ASAP7_75t_R
set fast_libs [concat [corner_libs FF $vt_tags] $macro_libs]
# clock buffers in LVT, which cut the insertion delay from about 430 to 350 ps against RVT and
# narrow the spread of the register tree from 100 to 55 ps
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set macro_clock_buffer BUFx8_ASAP7_75t_L
set cluster_size 20
set cluster_diameter 50
set balance_buffer BUFx4_ASAP7_75t_L
set balance_tolerance 10
set balance_passes 5
# the tree's slew target at the slow corner, on global-route parasitics, for the specification's 60 ps at the
# typical corner: the leaves' slew at the slow corner was 1.16 to 1.45 times the typical one in the footprint ECO
# run, so 69.6 ps at the slow corner holds 60 ps at the typical one; 65 ps leaves 7% for extraction
set clock_slew_target 65.0
# port registers from the mean, against 5% of the period (55.6 ps): the core skew grew by 15 ps from global-route
# to extracted parasitics in the footprint ECO run
set port_skew_target 40.0
set setup_margin 0
# share of the violating endpoints that setup repair works on
set setup_repair_percent 10
set hold_margin 15
set hold_delay_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}
set hold_buffer_percent 10
set gate_group_size 20
set slvt_limit 0.28
# scan order: how many of a chain's remaining flops are searched for one under the last flop's leaf buffer; windows
# of 32, 64 and 128 left 3,317, 2,792 and 2,595 links across leaves on the release run's tree, for scan wires of
# 45.7, 51.4 and 53.6 mm against 38.9 mm (runs/scan_order.rst)
set scan_order_window 64

# global routing
set min_clock_layer M4
# M2 and M3 carry the cells' pin access, which global routing does not see: reserving 65% and 50% of them,
# and 15% above, moved wiring up and shortened it (runs/routing.rst)
set layer_adjustments {M2 0.65 M3 0.5 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set congestion_iterations 30

# detailed routing
set route_iterations 64

# markers in a detailed router's report
proc drc_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# finishing
# a filler of each threshold voltage, since the filler must carry its neighbours' implant
# (DPL-0050 with the R fillers alone)
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
