# Layout constraints: the functional periods with the scan pins left free

set core_period 714
set reg_period 5000

# The synchroniser bounds cover their D pins alone, as in the shift mode, so that hold repair also sees the
# scan paths into the first stages. With the whole cell bounded, a chain's path into
# u_reg_port.u_read_request_sync.stage[0] was never repaired and sign-off read 7.0 ps of hold there in the shift
# mode (development build closure-10x).
set crossing_data_pins_only 1

# The reset pins are timed as scan inputs, as in the shift mode, so that hold repair sees their paths to every
# resettable flop
set reset_pins_as_scan_inputs 1

source [file join [file dirname [file normalize [info script]]] rre_common.tcl]

# The scan pins are left free here so that hold repair also sees the scan inputs of the flops. Every sign-off
# mode holds scan_mode constant, so no path from it is timed and its tree is held to the transition limit
# alone.
set_false_path -from [get_ports scan_mode]

# scan_en is timed in the shift mode at the shift clock, so the setup check at the core period is dropped. Its
# hold check does not depend on the period and stays, so that hold repair covers the enables at FF.
set_false_path -setup -from [get_ports scan_en]

# The reset pins are timed for setup only in the shift mode, at 10 ns, and capture holds them inactive, so their
# setup check at the core period is dropped and the hold check stays, as for scan_en
set_false_path -setup -from [get_ports {rst_n reg_rst_n}]
