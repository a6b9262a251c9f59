# Constraints shared by the three rre modes (ps, fF)

set constraints_dir [file dirname [file normalize [info script]]]

# Clocks
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# Long-life set-up
# The derates and transition limits come from a file that the long-life set-up script derives from the kit at build
# time, one per corner role. A session without a role (synthesis, or layout with both corners loaded) takes the
# set that holds slow late derates and fast early ones.
set longlife_role all
if {[info exists ::SIGNOFF_ROLE]} {
    set longlife_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set longlife_role $::env(SIGNOFF_ROLE)
}
if {[info exists ::env(LONGLIFE_DIR)]} {
    set longlife_dir $::env(LONGLIFE_DIR)
} else {
    set longlife_dir [file join $constraints_dir .. build rre longlife]
}
set longlife_file [file join $longlife_dir longlife_$longlife_role.tcl]
if {![file exists $longlife_file]} {
    error "long-life set-up $longlife_file is missing: run constraints/longlife.py --out $longlife_dir"
}
source $longlife_file

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# West ingress
set west_inputs [get_ports {in_valid in_data* in_byte_valid* in_header*}]
set_input_delay {*}$core_outside -max 320 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 360 [get_ports in_credit]
set_output_delay {*}$core_outside -min 0 [get_ports in_credit]

# East host writes and completions
set east_inputs [get_ports {hw_credit cq_ready}]
set east_outputs [get_ports {hw_valid hw_data* hw_addr* hw_byte_en* cq_valid cq_data*}]
set_input_delay {*}$core_outside -max 320 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 360 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# North register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 2500 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 2500 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# Scan ports
# Chains 0 to 30 run on core_clk and chain 31 on reg_clk, so each scan bit takes 30% of its own chain's clock.
set core_scan_inputs {scan_mode scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set reg_scan_inputs [get_ports {scan_in[31]}]
set reg_scan_outputs [get_ports {scan_out[31]}]
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.3 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$reg_outside -max [expr {0.3 * $reg_period}] $reg_scan_inputs
set_input_delay {*}$reg_outside -min 0 $reg_scan_inputs
set_output_delay {*}$reg_outside -max [expr {0.3 * $reg_period}] $reg_scan_outputs
set_output_delay {*}$reg_outside -min 0 $reg_scan_outputs

# Resets
# With scan_mode at 0, rst_n and reg_rst_n are asynchronous at the pins and reach only their two-flop
# synchronisers, so each gets a one core period bound in place of a port budget, and no hold check. With
# scan_mode at 1 they drive the synchronous reset of every resettable flop of their domain, so that the test
# pattern controls them. The shift mode gives them the scan inputs' budget of 30% of their own clock and a
# hold check, and the capture mode holds them inactive.
if {[info exists reset_pins_as_scan_inputs]} {
    set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] [get_ports rst_n]
    set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
    set_input_delay {*}$reg_outside -max [expr {0.3 * $reg_period}] [get_ports reg_rst_n]
    set_input_delay {*}$reg_outside -min 0 [get_ports reg_rst_n]
} else {
    set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
    set_max_delay 714 -ignore_clock_latency -from [get_ports reg_rst_n]
    set_false_path -hold -from [get_ports reg_rst_n]
}

# Crossings between core_clk and reg_clk
# The clocks are asynchronous. Each synchroniser first stage in the register port is bounded to one core
# period from the other clock, and its hold check is dropped because the two edges have no fixed phase. The
# shift mode, where scan_en is timed, bounds the D pins alone, so that scan_en keeps its own checks at the SE
# pins; the other modes hold scan_en constant and bound the whole flop.
if {[info exists crossing_data_pins_only]} {
    set first_stages [get_pins {u_reg_port.*sync.stage[0]*/D}]
} else {
    set first_stages [get_cells {u_reg_port.*sync.stage[0]*}]
}
set_max_delay 714 -ignore_clock_latency -from [get_clocks reg_clk] -to $first_stages
set_false_path -hold -from [get_clocks reg_clk] -to $first_stages
set_max_delay 714 -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
set_false_path -hold -from [get_clocks core_clk] -to $first_stages

# Open FIFO entries are written on reg_clk and read on core_clk only after the Gray write pointer has passed
# its synchroniser, and the counter select is held while its request toggle crosses. Both are stable when
# sampled, so they get the same one core period bound and no hold check.
set held_for_core [get_cells {u_reg_port.u_open_fifo.g_entry* u_reg_port.read_select*}]
set_max_delay 714 -ignore_clock_latency -from $held_for_core -to [get_clocks core_clk]
set_false_path -hold -from $held_for_core -to [get_clocks core_clk]

# A counter value is held on core_clk from the request until the acknowledge toggle has crossed back, then
# read on reg_clk. Bounded to one core period, no hold check.
set held_for_register [get_cells {u_reg_port.read_hold*}]
set_max_delay 714 -ignore_clock_latency -from $held_for_register -to [get_clocks reg_clk]
set_false_path -hold -from $held_for_register -to [get_clocks reg_clk]
