# Libraries at the slow and fast corners, for the stages from the clock tree on

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set reports $::env(REPORTS)
set_thread_count $::env(THREADS)

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Timing views
# Setup is repaired at the slow corner and hold at the fast one. The macros have one typical view, which
# serves both corners under its own derates. The fast SIMPLE RVT library exists in two releases, and the one
# of the same release as the others is taken.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib.gz]]
      read_liberty -corner $corner [lindex $files 0]
    }
    read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
}

# Derates by analysis
# OpenSTA holds one set of derates for every corner, so a session with both corners takes the slow corner's
# late derate, aging included, for the fast corner as well. That made hold at FF about 7% of the clock
# latency worse than sign-off reads it, and the flow padded port paths against it. Hold repair and the
# hold figures therefore run under the fast set, and setup under the set of both corners.
proc use_derates {role} {
  source [file join $::env(LONGLIFE_DIR) longlife_$role.tcl]
}

# Hold repair
# Hold repair may take the kit's delay cells (HB1xp67 to HB4xp67), which the list of cells kept out bars
# with the other fractional sizes. The ingress port paths, with a minimum input delay of 0, took five or six
# BUFx2 each at FF, and the hold buffers drew 2.2 mW at the workload on the layout of run signoff-12; with
# delay cells they drew 0.9 mW (run record closure-10).
proc repair_hold {hold_margin setup_margin} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  use_derates fast
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  use_derates all
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
}
