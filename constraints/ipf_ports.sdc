source /opt/signoff/sdc.tcl

# budgets count from the mean clock arrival at the registers
proc port_budget {pattern clock delay} {
  set outside [at_mean_arrival $clock]
  set inputs [get_ports $pattern -filter "direction == input"]
  set outputs [get_ports $pattern -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $delay $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# front end
port_budget fetch_* clk $fetch_budget
port_budget miss_* clk $event_budget
port_budget fill_* clk $event_budget
port_budget pf_* clk $event_budget

# fill bus
port_budget fbus_* clk $fbus_budget

# register port
port_budget {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_err reg_rdata*} reg_clk $reg_budget

# resets, asynchronous, are bounded further by the exceptions
port_budget rst_n clk $reset_budget
port_budget reg_rst_n reg_clk $reset_budget

# scan: chain 0 shifts on reg_clk, the others on clk
port_budget scan_en clk $scan_budget
port_budget {scan_in[0] scan_out[0]} reg_clk $scan_budget
set core_chains {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
port_budget $core_chains clk $scan_budget
