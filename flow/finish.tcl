# Final stage: fillers, final database and DEF, netlist, parasitics and timing on extracted wires

source [file join [file dirname [info script]] corners.tcl]
set flow_dir [file dirname [file normalize [info script]]]

read_db $results/6_eco.odb
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/rre_layout.sdc
source $flow_dir/rc.tcl
source $flow_dir/stage_report.tcl

# Fillers
# Each threshold flavour has its own fillers, which the placer matches to the implant of the gap. Decap
# cells are left out, because once placed after routing they can break spacing to the wires.
set fillers [list]
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
puts "Final: [check_antennas] antenna violations"

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $results/final.v

# Parasitics and timing
# The kit's extraction rules hold one model, which serves both corners.
source $flow_dir/extraction.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
# The port budgets name the register nearest the mean clock arrival, which the constraints pick when they are
# read; they are read again on these wires, as sign-off reads them after its parasitics. Read before any wire,
# the pick can lie a few ps off the mean on the routed tree (run record closure-9).
read_sdc $flow_dir/../constraints/rre_layout.sdc
report_stage final
source $flow_dir/clock_nets.tcl
report_trunk_levels [ord::get_db_block] $reports/final_trunk_levels.rpt

# Input port paths
# The ten worst setup paths from the inputs that carry a budget, with the hold buffers that each carries,
# because hold padding against the early clock of a port register once cost such a path its setup.
set budget_inputs [get_ports {in_valid in_data* in_byte_valid* in_header* hw_credit cq_ready reg_req reg_write
                              reg_addr* reg_wdata*}]
report_checks -from $budget_inputs -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > $reports/final_input_paths.rpt
set paths [open $reports/final_input_paths.rpt]
set text [read $paths]
close $paths
set summary [open $reports/final_input_summary.rpt w]
foreach path [lrange [regexp -all -inline -indices {Startpoint:} $text] 0 end] {
  set start [lindex $path 0]
  set end [string first "slack" $text $start]
  set body [string range $text $start [string first "\n" $text $end]]
  regexp {Startpoint: (\S+)} $body -> from
  regexp {Endpoint: (\S+)} $body -> to
  regexp {(-?[\d.]+)\s+slack} $body -> slack
  set holds [regexp -all {\mhold\d+/} $body]
  puts $summary [format "%8.1f ps  %2d hold buffers  %s -> %s" $slack $holds $from $to]
}
close $summary
puts "Final: input paths"
puts [exec cat $reports/final_input_summary.rpt]

