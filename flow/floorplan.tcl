# Floorplan stage: outline, macros, pins, taps, power grid and scan flops

source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [file normalize [info script]]]

read_verilog $::env(NETLIST)
link_design rre
source $flow_dir/rc.tcl

# Outline
# Fixed at RTL freeze. The first synthesis gave 13,453 um2 of cells and the macros take 18,960 um2, so a core
# of 249.696 x 207.360 um, inset 2.16 um in a 1.2 to 1 die, starts at 62.6%. The die edges sit on a 2.16 um
# grid in y (eight rows and 45 M4 tracks) and a 0.432 um grid in x (sites and M5 tracks).
set die_width 254.016
set die_height 211.680
set margin 2.16
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um, starting utilization %.1f%%" \
        $cell_area $macro_area $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macros and pins
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# Taps
# Rows stop 2 um short of every macro edge, which is the keep-out for cells.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 -halo_width_y 2.0

# Power grid and scan flops
source $flow_dir/pdn.tcl
source $flow_dir/scan_swap.tcl

# Constraints
# They are read only after the scan swap, which rebuilds the flops that their exceptions name.
read_sdc $::env(SDC_FILE)

report_design_area
write_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
