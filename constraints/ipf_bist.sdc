set clk_period 1111
set reg_clk_period 4000
source constraints/ipf_clocks.sdc

# capture: scan multiplexers select data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# memory test: the BIST select register holds 1, so the macros see the engine's side of their
# multiplexers. The flop has only an inverted output, so QN is held at 0.
set bist_select [get_pins -of_objects [get_cells *u_mbist.select_q*] -filter "direction == output"]
set_case_analysis 0 $bist_select

set fetch_budget 445
set event_budget 500
set fbus_budget 555
set reg_budget 2000
set reset_budget 0
set scan_budget 500
source constraints/ipf_ports.sdc

set crossing_bound $clk_period
source constraints/ipf_exceptions.sdc
