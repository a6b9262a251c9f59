# Constraints in force as OpenSTA writes them, with a clock transition limit looser than 50 ps
create_clock -name core_clk -period 714.0000 [get_ports {clk}]
set_timing_derate -early 0.9500
set_timing_derate -cell_delay -late 1.1235
set_timing_derate -net_delay -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -late 1.1770 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.1770 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
set_max_transition 80.0000 [current_design]
set_max_transition -clock_path 60.0000 [get_clocks {core_clk}]
