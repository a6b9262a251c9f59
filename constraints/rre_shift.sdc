# rre scan shift mode

set core_period 10000
set reg_period 10000

# Test mode is on while the chains shift
set_case_analysis 1 [get_ports scan_mode]
# Every flop takes its scan input and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] rre_common.tcl]
