# Placement stage: global placement, scan chains by location, repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]
set flow_dir [file dirname [file normalize [info script]]]

read_db $::env(RESULTS)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $flow_dir/rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Port buffers
# An input that reaches anything but the data pin of its port register gets a buffer at the pin, which
# drives all of the port's loads. They are inserted one by one because buffer_ports passes by inputs under
# case analysis, and they are kept from later repairs, which would remove them.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk reg_clk}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master] || [[$iterm getMTerm] getName] ne "D"} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set name [$bterm getName]
  set pattern [string map {[ \\[ ] \\]} [$net getName]]
  set buffer [insert_buffer -net [get_nets $pattern] -buffer_cell BUFx4f_ASAP7_75t_L \
                -buffer_name ${name}_port_buffer -net_name ${name}_buffered]
  set_dont_touch $buffer
  incr port_buffers
}
puts "Ports: $port_buffers input ports buffered"

# First placement
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Scan chains
source $flow_dir/scan_stitch.tcl
global_placement -incremental -timing_driven -density 0.60 -pad_left 1 -pad_right 1
source $flow_dir/scan_enable_tree.tcl

# Repair
# The transition limits of the long-life set-up give scan_en and the other wide nets their buffer trees here.
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_wns > $::env(REPORTS)/place_wns.rpt
report_tns > $::env(REPORTS)/place_tns.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS)/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/place_electrical.rpt

# Threshold mix
# The specification allows at most 25% of the cells in SLVT. Taps count with the cells here.
set flavours [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set vt_report [open $::env(REPORTS)/place_vt.rpt w]
dict for {flavour count} $flavours {
  puts $vt_report [format "%-4s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $vt_report

write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
