set clk_period 1111
set reg_clk_period 4000
source constraints/ipf_clocks.sdc

# capture: scan multiplexers select data and clock gates follow their enables.
# The BIST select stays free, so its fan-out to the macro multiplexers is timed.
set_case_analysis 0 [get_ports scan_en]

set fetch_budget 445
set event_budget 500
set fbus_budget 555
set reg_budget 2000
set reset_budget 0
set scan_budget 500
source constraints/ipf_ports.sdc

set crossing_bound $clk_period
source constraints/ipf_exceptions.sdc
