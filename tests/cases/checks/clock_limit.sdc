# Clock-path transition limit of the self-test
# A test value, chosen so that the untouched trees pass at every corner.

set_max_transition -clock_path 0.5 [get_clocks clk]
