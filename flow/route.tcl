# Routing stage: global route, repair on its wires, detailed route

source [file join [file dirname [info script]] corners.tcl]
set flow_dir [file dirname [file normalize [info script]]]

read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/rre_layout.sdc
source $flow_dir/rc.tcl
source $flow_dir/stage_report.tcl

# Layers
# The trunk keeps to M6 and M7, as in the tree stage, and the leaf nets to M4 and M5. M1 holds only pins
# and rails.
source $flow_dir/clock_nets.tcl
set_routing_layers -signal M2-M7 -clock M6-M7

set block [ord::get_db_block]
puts "Route: [hold_trunk_cells $block] trunk cells held in place"
lassign [hold_clock_layers $block] trunk_count leaf_count
puts "Route: $trunk_count trunk nets held to M6 and M7, $leaf_count leaf nets to M4 and M5"
set_global_routing_layer_adjustment M2-M7 0.15

# Global route
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# Repair on global routes
estimate_parasitics -global_routing
# The port budgets name the register nearest the mean clock arrival, which the constraints pick when they are
# read; they are read again on these wires, as sign-off reads them after its parasitics. Read before any wire,
# the pick can lie a few ps off the mean on the routed tree (run record closure-9).
read_sdc $flow_dir/../constraints/rre_layout.sdc
report_stage groute
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 3
repair_hold 5 40
repair_timing -setup -setup_margin 3

# Buffers and inverters on data nets with 30 ps of setup slack step down in size under a 60 ps slew aim. Done
# in the ECO stage, this took 585 um2 of cell area off the layout of closure-10q, but its rerouting of some
# 46,000 nets also moved the trunk wires; here the router lays every wire once (run record closure-10).
source $flow_dir/register_sizes.tcl
lassign [downsize_buffers 30.0 60.0] tried steps
puts "Route: $steps size steps down on $tried buffers and inverters with slack"
repair_hold 5 40
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

# Antennas
# The kit has no antenna rules and no diode cell, so the check is kept to show that none appears.
puts "Route: [check_antennas -report_file $reports/route_antenna.rpt] antenna violations on global routes"

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set drc [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $drc]]
  close $drc
}
puts "Route: $violations violations left by the router"

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $results/5_route.odb
write_def $results/5_route.def

# Reports on extracted wires
source $flow_dir/extraction.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
read_sdc $flow_dir/../constraints/rre_layout.sdc
report_stage route
