# times in ps and loads in fF, as the kit's Liberty gives them

# core clock
create_clock -name clk -period $clk_period [get_ports clk]

# register port clock, asynchronous to clk
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have only a typical view, so they take 10%
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
