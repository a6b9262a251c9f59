# Clock tree stage: tree with its trunk on M6 and M7, macros on an earlier level, repair at both corners

source [file join [file dirname [info script]] corners.tcl]
set flow_dir [file dirname [file normalize [info script]]]

read_db $results/3_place.odb
read_sdc $flow_dir/../constraints/rre_layout.sdc
source $flow_dir/rc.tcl
source $flow_dir/clock_nets.tcl

# Layers
# Clock nets that reach no register or macro clock pin, which is the trunk from the root to the last buffer
# level, route on M6 and M7 alone. Leaf nets take the signal layers. Leaf wires are estimated on M5, where
# most of them end up, in place of the platform's single clock value.
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -layer M5

# Macro clocks off the tree
# The macros leave the tree while it is built and are hung on an earlier level after it.
set block [ord::get_db_block]
set macro_pins [list]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend macro_pins [list $inst [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "Clock: [llength $macro_pins] macro clock pins taken off the tree"

# Port register leaves
# The port budgets count from the mean clock arrival of the registers, and every register on a port path
# must arrive within 5% of the period of that mean at each corner. The tree builder does not know which
# registers these are, and once hung four west header registers on a leaf 46 ps late, so they get leaves of
# their own.
set port_inputs [list]
foreach port [all_inputs] {
  if {[get_name $port] ni {clk reg_clk rst_n reg_rst_n scan_mode scan_en}} {
    lappend port_inputs $port
  }
}
set port_instances [dict create]
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat] \
               [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[sta::object_type $pin] eq "Pin"} {
    dict set port_instances [string map {\\ {}} [get_full_name [get_property $pin instance]]] 1
  }
}
set port_registers [list]
foreach name [dict keys $port_instances] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} {
    continue
  }
  # Only registers on the core clock's own net. The register port's clock has 250 ps of window. A gated
  # register on a port path would follow its gate; the scan stitching keeps gated flops off the chain ends,
  # and the completion and credit registers have load enables but no clock gate.
  set bterms [[$clock_pin getNet] getBTerms]
  if {[llength $bterms] == 0 || [[lindex $bterms 0] getName] ne "clk"} {
    continue
  }
  lappend port_registers $inst
  $clock_pin disconnect
}

# The registers are grouped by place, at most 16 to a leaf buffer on the clock net, ahead of the tree. The
# tree builder then balances each leaf, with the time behind its buffer, against the rest of the tree.
set clock_net [[$block findBTerm clk] getNet]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {15 * $dbu}]
set bins [dict create]
foreach inst $port_registers {
  lassign [$inst getLocation] x y
  dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" [list [expr {$x + $y}] $inst]
}

# A bin of fewer than six registers joins its nearest bin. The tree builder put a buffer of its own ahead of a
# leaf of two registers, which came out 36 ps late of the mean once routed.
set small [list]
dict for {key members} $bins {
  if {[llength $members] < 6} {
    lappend small $key
  }
}
foreach key $small {
  set members [dict get $bins $key]
  dict unset bins $key
  lassign $key column row
  set nearest ""
  set best 1e9
  dict for {other other_members} $bins {
    lassign $other other_column other_row
    set distance [expr {abs($other_column - $column) + abs($other_row - $row)}]
    if {$distance < $best} {
      set best $distance
      set nearest $other
    }
  }
  dict set bins $nearest [concat [dict get $bins $nearest] $members]
}

set leaves [list]
set leaf_count 0
dict for {key members} $bins {
  set members [lsort -integer -index 0 $members]
  set groups [expr {([llength $members] + 15) / 16}]
  set size [expr {([llength $members] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $members]} {incr first $size} {
    set group [lmap member [lrange $members $first [expr {$first + $size - 1}]] {lindex $member 1}]
    set xs [lmap inst $group {lindex [$inst getLocation] 0}]
    set ys [lmap inst $group {lindex [$inst getLocation] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]
    set master [[ord::get_db] findMaster [expr {[llength $group] > 8 ? "BUFx6f_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L"}]]
    set buffer [odb::dbInst_create $block $master "port_leaf_${leaf_count}"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "port_leaf_${leaf_count}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach inst $group {
      [$inst findITerm CLK] connect $net
    }
    [$buffer findITerm A] connect $clock_net
    lappend leaves [list $buffer $group $x $y]
    incr leaf_count
  }
}
puts "Clock: [llength $port_registers] port registers on $leaf_count leaves of their own"

# Tree
# Strong LVT buffers and a sink slew aim under the 50 ps clock limit of the long-life set-up. The limit on
# skew keeps the port registers within their window around the mean arrival.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L \
  -max_slew 40 -max_sink_slew 45 -max_skew 25 -distance_between_buffers 75
report_cts -out_file $reports/cts_tree.rpt

# Timing with the tree
# The port budgets now count from the mean arrival of the tree.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/rre_layout.sdc

# Trunk by level
# The tree builder keeps every trunk wire under 75 um (the specification, section Clocks, resets and test,
# derives the levels). Leaf nets that a macro cuts off are split first. Trunk drivers are then sized to a 37 ps
# aim, and trunk nets that the largest buffer cannot hold to it are split here, before the macro clocks are
# tapped. Later stages only size trunk drivers: on the release 1.1 layout the ECO stage repeated trunk nets
# after the tree was balanced, which widened the insertion spread (run record signoff-9).
lassign [reconnect_across_macros $block tree] moved copies
puts "Clock: $moved registers, gates and buffers moved off leaves across macros, $copies leaf drivers copied or repeated"
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  lassign [size_clock_drivers $block 37.0 40.0 0] resized repeaters
  lassign [split_trunk_nets $block 37.0] split repeated
  puts "Clock: trunk pass, $resized clock drivers resized, $repeaters leaf repeaters, $split trunk nets split,\
        $repeated repeated"
  if {$resized + $repeaters + $split + $repeated == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Macro clocks on an earlier level
# Every macro input needs 50 ps of hold at FF against a clock-to-Q of about 35 ps, so each macro clock pin
# gets a buffer on the tree net that brings its clock about 40 ps at FF ahead of the registers. That also
# gives the read paths a head start.
set macro_lead 40.0
set macro_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set sinks [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock == 1"]
set total 0.0
set count 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_min_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set register_arrival [expr {$total / $count}]

# A tap must reach the clock port through buffers and inverters alone. A net behind a clock gate would gate
# the macro clock with the gate's enable.
proc ungated {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match {[BI][UN][FV]*} [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

set taps [list]
set ::macro_taps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set driver [get_pins [[$iterm getInst] getName]/Y]

      # Every macro is on core_clk, so the reg_clk tree offers no tap.
      set domains [lmap clock [get_property $driver clocks] {get_name $clock}]
      if {"core_clk" ni $domains || ![ungated [$iterm getInst]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend taps [list $net [get_property $driver arrival_min_rise] $x $y]
    }
  }
}
puts [format "Clock: registers at %.1f ps at FF, %d tree nets to tap" $register_arrival [llength $taps]]

# Tap whose arrival, with the delay from tap to macro, leads the registers by the margin, nearest first.
# Taps over 40 um away are passed by, because the wire to the buffer would slow the tap's other loads.
proc choose_tap {taps register_arrival lead delay pin_x pin_y} {
  set best ""
  set best_cost 1e30
  foreach tap $taps {
    lassign $tap net arrival x y
    if {[dict exists $::macro_taps [$net getName]] && [dict get $::macro_taps [$net getName]] >= 2} {
      continue
    }
    set error [expr {abs($register_arrival - $arrival - $delay - $lead)}]
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    if {$distance > $::tap_reach} {
      continue
    }
    set cost [expr {8.0 * $error + $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $tap
    }
  }
  return $best
}

# A first choice takes 12 ps from tap to macro, and three more rounds the delay then timed.
# Each clock pin gets its own buffer, because one BUFx24 on both clock pins of a register file came out
# over the clock slew limit. Where no tap within 40 um gives the lead to 6 ps, as for the engine 1 banks in
# the north-east corner, whose pins face the core edge far from the trunk, the macro buffer gets a feed
# buffer halfway to an earlier trunk tap up to 90 um away, about 46 ps ahead of the pin at FF. Fed pins keep
# their first tap.
set feeds [list]
set chosen [dict create]
set feed_delay 46.0
set feed_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set trunk_names [dict create]
foreach net [clock_trunk_nets $block] {
  dict set trunk_names [$net getName] 1
}
set trunk_taps [lmap tap $taps {
  if {![dict exists $trunk_names [[lindex $tap 0] getName]]} {
    continue
  }
  set tap
}]
foreach entry $macro_pins {
  lassign $entry inst pin
  set name [$inst getName]
  lassign [[$inst findITerm $pin] getAvgXY] found pin_x pin_y
  set ::tap_reach 40.0
  set tap [choose_tap $taps $register_arrival $macro_lead 12.0 $pin_x $pin_y]
  set error 1e9
  if {$tap ne ""} {
    set error [expr {abs($register_arrival - [lindex $tap 1] - 12.0 - $macro_lead)}]
  }
  set buffer [odb::dbInst_create $block $macro_buffer "${name}_${pin}_buffer"]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_${pin}"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm $pin] connect $net
  if {$error > 6.0} {
    set ::tap_reach 90.0
    set tap [choose_tap $trunk_taps $register_arrival $macro_lead $feed_delay $pin_x $pin_y]
    if {$tap eq ""} {
      set ::tap_reach 1e9
      set tap [choose_tap $trunk_taps $register_arrival $macro_lead $feed_delay $pin_x $pin_y]
    }
    lassign $tap tap_net tap_arrival tap_x tap_y
    set feed [odb::dbInst_create $block $feed_buffer "${name}_${pin}_feed"]
    $feed setLocation [expr {($tap_x + $pin_x) / 2}] [expr {($tap_y + $pin_y) / 2}]
    $feed setPlacementStatus PLACED
    set feed_net [odb::dbNet_create $block "${name}_${pin}_feed_clk"]
    $feed_net setSigType CLOCK
    [$feed findITerm Y] connect $feed_net
    [$buffer findITerm A] connect $feed_net
    [$feed findITerm A] connect $tap_net
    dict incr ::macro_taps [$tap_net getName]
    lappend feeds $name/$pin
    puts [format "Clock: %s/%s fed from %s, %.0f um away" $name $pin [$tap_net getName] \
            [expr {(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / 1000.0}]]
    continue
  }
  [$buffer findITerm A] connect [lindex $tap 0]
  dict incr ::macro_taps [[lindex $tap 0] getName]
  dict set chosen $name/$pin [list $buffer [lindex $tap 1] $pin_x $pin_y]
}
detailed_placement
estimate_parasitics -placement

set ::tap_reach 40.0
for {set round 0} {$round < 3} {incr round} {
  dict for {pin choice} $chosen {
    lassign $choice buffer tap_arrival pin_x pin_y
    set arrival [get_property [get_pins $pin] arrival_min_rise]
    set input [$buffer findITerm A]
    dict incr ::macro_taps [[$input getNet] getName] -1
    set tap [choose_tap $taps $register_arrival $macro_lead [expr {$arrival - $tap_arrival}] $pin_x $pin_y]
    if {$tap eq ""} {
      dict incr ::macro_taps [[$input getNet] getName]
      continue
    }
    dict incr ::macro_taps [[lindex $tap 0] getName]
    $input disconnect
    $input connect [lindex $tap 0]
    dict set chosen $pin [list $buffer [lindex $tap 1] $pin_x $pin_y]
  }
  detailed_placement
  estimate_parasitics -placement
}

set macro_report [open $reports/cts_macro_clocks.rpt w]
puts $macro_report [format "registers %.1f ps at FF" $register_arrival]
foreach pin [concat [dict keys $chosen] $feeds] {
  set arrival [get_property [get_pins $pin] arrival_min_rise]
  set slew [get_property [get_pins $pin] slew_max]
  puts $macro_report [format "%-54s %6.1f ps, %5.1f ps ahead, slew %4.1f ps at SS" [string map {\\ {}} $pin] \
                        $arrival [expr {$register_arrival - $arrival}] $slew]
}
close $macro_report

# Clock drivers
# Extracted clock nets came out up to 12 ps slower than these estimates where a net had to detour on crowded
# M6 and M7 (run record closure-8), so every clock net is held to 37 ps here against the 45 ps target, leaf
# nets get repeaters over 44 ps, and trunk nets that the macro taps have lengthened are split as above.
for {set round 0} {$round < 6} {incr round} {
  lassign [size_clock_drivers $block 37.0 44.0 0] resized repeaters
  lassign [split_trunk_nets $block 37.0] split repeated
  puts "Clock: $resized clock drivers resized, $repeaters repeaters, $split trunk nets split, $repeated repeated"
  if {$resized + $repeaters + $split + $repeated == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Port register leaves as built, after the clock drivers are sized
# Each leaf's arrival against the mean arrival of the registers, late at SS
set total 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_register_clock == 1"] {
  if {[get_property [get_property $pin instance] is_macro]} {
    continue
  }
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set mean_arrival [expr {$total / $count}]

set arrivals [lmap leaf $leaves {leaf_arrival [[[lindex $leaf 0] findITerm Y] getNet]}]
set leaf_report [open $reports/cts_port_leaves.rpt w]
puts $leaf_report [format "mean register arrival %.1f ps at SS" $mean_arrival]
foreach leaf $leaves arrival $arrivals {
  lassign $leaf buffer group x y
  # Buffers that the tree builder put below the leaf buffer, which then drives fewer registers itself
  set below 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      incr below
    }
  }
  puts $leaf_report [format "%-14s %2d registers at (%6.1f, %6.1f) um, tap %-28s leaf %+6.1f ps from the mean%s" \
                       [$buffer getName] [llength $group] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                       [[[$buffer findITerm A] getNet] getName] [expr {$arrival - $mean_arrival}] \
                       [expr {$below > 0 ? ", $below buffers below" : ""}]]
}
close $leaf_report

# Scan chains by clock tree
# Neighbours on a chain that share a leaf buffer, or a buffer close above it, see almost no skew, so each
# chain is stitched again in the order of the clock tree. That spares most of the hold buffers on the
# shift paths.
source $flow_dir/scan_leaves.tcl
estimate_parasitics -placement

# Repair
# Setup is repaired on the slow corner and hold on the fast one, under the fast corner's own derates. Hold
# repair keeps 40 ps of setup in hand there, which covers the aging derate that it does not see, and setup
# is repaired again under the slow derates after it. The hold margin covers the gap between these estimates
# and extracted wires at sign-off.
source $flow_dir/stage_report.tcl
repair_design
detailed_placement
repair_timing -setup -setup_margin 5
repair_hold 6 40
repair_timing -setup -setup_margin 5
detailed_placement
check_placement -verbose

# The scan_en tree is free again for the repairs of the later stages
unset_dont_touch [get_cells scan_en_tree_*]
unset_dont_touch [get_nets scan_en_tree_*]

# Leaves across macros, once more, after the macro taps and the repair have moved cells
estimate_parasitics -placement
lassign [reconnect_across_macros $block taps] moved copies
puts "Clock: $moved registers, gates and buffers moved off leaves across macros, $copies leaf drivers copied or repeated"

# Large clock buffers off the row ends
# Core straps stop at the macro halos and the core edge, so the rails of a row segment reach the first strap
# of each net only up to 5.4 um in from either end. A BUFx16f or BUFx24 in that stub draws its current through
# it: the worst VSS drop of release 1.1 was at a row end beside a macro (run record signoff-9), and with those
# cleared, at a BUFx16f 3 um from the west core edge. The row ends are found from the rows themselves, and
# such buffers move 6 um in from the end.
set row_ends [list]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_ends [list [$box xMin] [expr {[$box xMin] + 6000}] [$box yMin] [$box yMax] 1]
  lappend row_ends [list [expr {[$box xMax] - 6000}] [$box xMax] [$box yMin] [$box yMax] -1]
}
set cleared 0
foreach inst [$block getInsts] {
  if {![regexp {^BUFx(16f|24)_} [[$inst getMaster] getName]]
      || [[[$inst findITerm Y] getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach end $row_ends {
    lassign $end left right bottom top direction
    if {[$box yMin] >= $bottom && [$box yMin] < $top && [$box xMax] > $left && [$box xMin] < $right} {
      set shift [expr {$direction > 0 ? $right - [$box xMin] : $left - [$box xMax]}]
      $inst setLocation [expr {[$box xMin] + $shift}] [$box yMin]
      incr cleared
      break
    }
  }
}
puts "Clock: $cleared large clock buffers moved off row ends"
detailed_placement

# Reports
estimate_parasitics -placement
report_stage cts
report_trunk_levels $block $reports/cts_trunk_levels.rpt
write_db $results/4_cts.odb
write_def $results/4_cts.def
