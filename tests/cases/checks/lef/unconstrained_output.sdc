# The output budget is left out
create_clock -name core_clk -period 714 [get_ports {clk}]
set_input_delay -clock core_clk -max 320 [get_ports {d}]
set_input_delay -clock core_clk -min 0 [get_ports {d}]
