# ECO stage: the last repairs on the routed database, then incremental global and detailed route

source [file join [file dirname [info script]] corners.tcl]
set flow_dir [file dirname [file normalize [info script]]]

read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/rre_layout.sdc
source $flow_dir/rc.tcl
source $flow_dir/stage_report.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_eco_input.spef
read_spef $results/6_eco_input.spef
report_stage eco_input

# Pins and places of every net's cells, to find the nets that a repair touches
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries [list]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Clock nets over the limit
# A clock net that had to detour can come out slower than the tree's estimate, so every clock buffer or
# clock gate with a pin over 45 ps at SS on its output net takes the next larger size of its kind.
set clock_sizes [dict create]
foreach family {{BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24} {ICGx2 ICGx3 ICGx4 ICGx5}} {
  foreach cell [lrange $family 0 end-1] next [lrange $family 1 end] {
    dict set clock_sizes ${cell}_ASAP7_75t_L ${next}_ASAP7_75t_L
  }
}
set slow_drivers [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $clock_sizes $master]} {
    continue
  }
  set on_tree 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set on_tree 1
    }
  }
  if {!$on_tree} {
    continue
  }
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set worst [get_property $output slew_max]
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  if {$worst > 45.0} {
    dict set slow_drivers [$inst getName] [dict get $clock_sizes $master]
  }
}

# Repair
# Only failing ends are repaired, and the router then takes up the nets whose pins were changed or moved.
set setup_slack [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_slack [expr {1e12 * [sta::worst_slack_cmd min]}]
set limits [sta::max_slew_violation_count]
puts [format "Eco: before, setup %.1f ps, hold %.1f ps, %d slew violations, %d slow clock drivers" \
        $setup_slack $hold_slack $limits [dict size $slow_drivers]]
if {$setup_slack < 0 || $hold_slack < 0 || $limits > 0 || [dict size $slow_drivers] > 0} {
  set before [net_pins $block]
  global_route -start_incremental
  dict for {cell size} $slow_drivers {
    replace_cell $cell $size
  }
  repair_design
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 2
  detailed_placement
  set touched 0
  dict for {name pins} [net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  puts "Eco: $touched nets rerouted"
} else {
  puts "Eco: nothing to repair"
}

write_db $results/6_eco.odb
write_def $results/6_eco.def

# Reports on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_eco.spef
read_spef $results/6_eco.spef
report_stage eco
