# Synthesis of the rre level, run by tools.mk, which sets the environment read here

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(THREADS)

# Cell libraries, slow corner
# LVT comes first so that flops and clock buffers default to it; RVT and SLVT follow for the logic.
foreach vt {LVT RVT SLVT} {
  foreach family {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

# Macros last
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# Cells kept out
# DFFHQx4 has no scan twin. Scan flops go in after the floorplan. Sequential cells stay LVT.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set parameters {}
if {[info exists ::env(NUM_ENGINES)] && $::env(NUM_ENGINES) ne ""} {
  lappend parameters -parameter NUM_ENGINES=$::env(NUM_ENGINES)
}
read_rtl -top rre {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)

synthesize -effort high
write_netlist $::env(NETLIST)

# Reports
report_results > $::env(REPORTS)/synth_results.rpt
report_cell_usage > $::env(REPORTS)/synth_cells.rpt
report_checks -path_count 20 > $::env(REPORTS)/synth_paths.rpt
