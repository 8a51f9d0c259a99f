set clk_period 10000
set reg_clk_period 10000
source constraints/ipf_clocks.sdc

# scan shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# every port has half the shift period
set fetch_budget 5000
set event_budget 5000
set fbus_budget 5000
set reg_budget 5000
set reset_budget 5000
set scan_budget 5000
source constraints/ipf_ports.sdc

set crossing_bound $clk_period
source constraints/ipf_exceptions.sdc
