# Layout constraints: the functional periods with the scan pins left free

set core_period 714
set reg_period 5000

source [file join [file dirname [file normalize [info script]]] rre_common.tcl]

# The scan pins are left free here so that hold repair also sees the scan inputs of the flops. Every sign-off
# mode holds scan_mode constant, so no path from it is timed and its tree is held to the transition limit
# alone.
set_false_path -from [get_ports scan_mode]

# scan_en is timed in the shift mode at the shift clock, so the setup check at the core period is dropped. Its
# hold check does not depend on the period and stays, so that hold repair covers the enables at FF.
set_false_path -setup -from [get_ports scan_en]

