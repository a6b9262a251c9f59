# rre scan shift mode

set core_period 10000
set reg_period 10000

# Test mode is on while the chains shift
set_case_analysis 1 [get_ports scan_mode]

# scan_en is left free here, so that its tree to the scan flops and clock gates is timed at the shift clock
# against its scan port budget. The tester switches it between shift and capture at this clock.
set crossing_data_pins_only 1

# The reset pins drive the resets directly and are timed as scan inputs
set reset_pins_as_scan_inputs 1

source [file join [file dirname [file normalize [info script]]] rre_common.tcl]

