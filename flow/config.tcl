set design ipf
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# build folders
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set results $flow_dir/results
set reports $flow_dir/reports
file mkdir $results $reports

# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set vt_tags {R L SL}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeram7_256x32}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
  lappend macro_libs $platform/lib/NLDM/$master.lib
}

# liberty at the slow corner, by threshold voltage
proc corner_libs {corner tags} {
  set dir $::platform/lib/NLDM
  set files {}
  foreach tag $tags {
    set vt ${tag}VT
    lappend files $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}
set slow_libs [concat [corner_libs SS $vt_tags] $macro_libs]

# DFFHQx4 has no scan twin, and the x1p and xp cells crowd the pins
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# synthesis
set synth_vt {R L}
# abc's delay target is the period less clock-to-Q, setup, uncertainty and about 100 ps of wire; at the full
# period abc stopped improving every path that its own estimate put under 1111 ps
set synth_delay_ps 850
set synth_abc_script ""
set synth_driver BUFx2_ASAP7_75t_R
set synth_load_ff 3.9
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

# floorplan: the outline fixed at RTL freeze, 2:1 and 52% on the routed cells of the last run on 260 x 130 um
set die_width 264.0
set die_height 132.0
# four rows, so the rows keep the M2 track pattern that starts at the die's edge
set core_margin 1.08
set row_height 0.27
set site_width 0.054
# a multiple of the row height and of the M4 pitch, 0.12 um below the middle bump row's line y = 60
# (bumps at 20, 60 and 100 um on a 132 um die)
set macro_row_y 38.88
set pair_channel 10.0
set back_gap 3.24
set macro_halo 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set fbus_pitch 0.192
set pin_depth 0.3

# power grid
set bump_pitch 40.0
set bump_first 20.0
set bump_landing 16.0
set mesh_width 1.6
set mesh_pitch 13.332
set supply_volts 0.63

# scan
set sync_patterns {*_sync.first_q* *_sync.second_q* *_reset.first_q* *_reset.second_q*}

# routing
set min_routing_layer M2
set max_routing_layer M7

# placement
set place_density 0.62
set scan_chains 16
set fbus_driver BUFx4_ASAP7_75t_R
set fbus_stage_one {u_fill_bus.stage_one_q*}
set fbus_stage_two {u_fill_bus.stage_two_q*}
set modes {func shift bist}
