# Clock of the stand-in layouts, propagated as after the tree
create_clock -name core_clk -period 714 [get_ports clk]
set_propagated_clock [all_clocks]
