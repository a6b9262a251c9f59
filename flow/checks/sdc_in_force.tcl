# Constraints in force after reading a mode's SDC at one corner role, written back as SDC

set platform $::env(PLATFORM_DIR)
set tag $::env(CORNER_TAG)

# Libraries of the role's corner
foreach vt {LVT RVT SLVT} {
  foreach family {INVBUF SIMPLE AO OA} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib.gz]]
    read_liberty [lindex $files 0]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_verilog $::env(NETLIST)
link_design rre

read_sdc $::env(SDC_FILE)
write_sdc $::env(OUT_SDC)
puts "clocks: [llength [all_clocks]]"
