# rre scan capture mode, at speed

set core_period 714
set reg_period 5000

# Test mode stays on for capture
set_case_analysis 1 [get_ports scan_mode]
# Flops load functional data at speed between two shifts
set_case_analysis 0 [get_ports scan_en]
# The reset pins, which drive the resets directly in test mode, are held inactive through capture, because a
# reset that moves at speed would need the whole reset tree inside 30% of the core period
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

source [file join [file dirname [file normalize [info script]]] rre_common.tcl]
