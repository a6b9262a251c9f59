# Layout constraints: the functional periods with the scan pins left free

set core_period 714
set reg_period 5000

source [file join [file dirname [file normalize [info script]]] rre_common.tcl]

# Every sign-off mode holds scan_mode and scan_en constant. The layout leaves them free so that hold repair
# also sees the scan inputs of the flops, and times no path from them. Their trees are held to the
# transition limit alone.
set_false_path -from [get_ports {scan_mode scan_en}]
