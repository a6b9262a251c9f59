# rre functional mode

set core_period 714
set reg_period 5000

# Scan logic is off in functional mode
set_case_analysis 0 [get_ports scan_mode]
# Flops load functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] rre_common.tcl]
