# rre scan capture mode, at speed

set core_period 714
set reg_period 5000

# Test mode stays on for capture
set_case_analysis 1 [get_ports scan_mode]
# Flops load functional data at speed between two shifts
set_case_analysis 0 [get_ports scan_en]

# The reset pins drive the resets directly and are timed as scan inputs
set reset_pins_as_scan_inputs 1

source [file join [file dirname [file normalize [info script]]] rre_common.tcl]
