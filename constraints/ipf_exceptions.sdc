# register-port crossing: the req and ack levels pass two-flop synchronizers and the words stay
# stable until their level has crossed, so only the spread between a word and its level matters.
# It is held under one cycle of clk, and hold is left to the synchronizers.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# resets are asynchronous at the pins and enter two-flop synchronizers, so their wires are
# bounded to one cycle of clk and have no hold check
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
