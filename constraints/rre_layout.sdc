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

# Sign-off times the hold of scan_en at SS with the aging derate, and this flow repairs hold under the unaged
# fast derates, where the capture clock is about 30 ps earlier. The flow takes scan_en 35 ps earlier than its
# budget so that its hold repair covers the SS check as well.
set_input_delay {*}$core_outside -min -35 [get_ports scan_en]
