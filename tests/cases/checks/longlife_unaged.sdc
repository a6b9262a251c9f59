# Long-life set-up with the aging factor left out of the late cell derate
create_clock -name core_clk -period 714 [get_ports clk]

set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.177 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.9 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.177 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.9 [get_lib_cells */fakeregfile_64x64]

set_max_transition 80 [current_design]
set_max_transition -clock_path 50 [all_clocks]
