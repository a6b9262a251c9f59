# Stand-in hand-off constraints for the tiny netlist
create_clock -name core_clk -period 714 [get_ports {clk}]
set_input_delay -clock core_clk -max 320 [get_ports {d}]
set_input_delay -clock core_clk -min 0 [get_ports {d}]
set_output_delay -clock core_clk -max 360 [get_ports {q}]
set_output_delay -clock core_clk -min 0 [get_ports {q}]
set_propagated_clock [all_clocks]
