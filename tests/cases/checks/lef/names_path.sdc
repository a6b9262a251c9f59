# Budgets as in /work/rre/constraints/rre_common.tcl
create_clock -name core_clk -period 714 [get_ports {clk}]
set_input_delay -clock core_clk -max 320 [get_ports {d}]
set_output_delay -clock core_clk -max 360 [get_ports {q}]
