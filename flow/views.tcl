# Hand-off views of the final block: Liberty of one corner, and with the slow one LEF, netlist, SPEF and SDC

# One corner a session, because with several loaded a view takes the slow corner's clock-to-output.
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS)
set corner $::env(VIEW_CORNER)
set views $results/views
set_thread_count $::env(THREADS)
file mkdir $views

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef

set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach family {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_db $results/final.odb
read_spef $results/final.spef

# Constraints
# The functional SDC with this corner's long-life set-up, and without its driving cells, which the timing
# model would otherwise count into every arc from a port.
set ::SIGNOFF_ROLE $corner
set ::clock_tree_built 1
proc set_driving_cell {args} {}
source [file join $flow_dir .. constraints rre_func.sdc]
set_propagated_clock [all_clocks]

write_timing_model -library_name rre_$corner $views/rre_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rre.lef
  write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                                 FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL] \
    $views/rre.v
  file copy -force $results/final.spef $views/rre.spef
  source [file join $flow_dir views_sdc.tcl]
}
puts "Views: $corner written to $views"
