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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
report_stage final
