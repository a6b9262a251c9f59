# Clock net procedures shared by the tree, routing and ECO stages

# Trunk nets
# A clock net whose loads are all buffer or inverter inputs belongs to the trunk, from the root (or a clock
# gate) down to the last buffer level. A net that reaches a register, clock gate or macro clock pin is a leaf.
proc clock_trunk_nets {block} {
  set trunk [list]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
        set leaf 1
      }
    }
    if {$loads > 0 && !$leaf} {
      lappend trunk $net
    }
  }
  return $trunk
}

# The router keeps the -clock range of set_routing_layers only where a net leaves its gcell, so short
# trunk nets between neighbouring buffers, and the nets from clock gates to their first buffer, ended up on
# M2 and M3. A layer range on each trunk net holds those on M6 and M7 as well. The long-life set-up keeps
# the leaf nets below M6, where the -clock range had put about 4 mm of them. Each leaf net gets M4 and M5,
# whose resistance the tree stage assumes: on M2 to M5 the leaves came out at up to 67 ps of slew.
proc hold_clock_layers {block} {
  set trunk [dict create]
  foreach net [clock_trunk_nets $block] {
    dict set trunk [$net getName] 1
  }
  set leaves [list]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && ![dict exists $trunk [$net getName]]} {
      lappend leaves [$net getName]
    }
  }
  if {[dict size $trunk] > 0} {
    set_net_routing -layers M6-M7 [get_nets [dict keys $trunk]]
  }
  if {[llength $leaves] > 0} {
    set_net_routing -layers M4-M5 [get_nets $leaves]
  }
  return [list [dict size $trunk] [llength $leaves]]
}

# A cell held in place after the tree stage keeps its place when it is resized, so a larger size that would
# overlap another held cell is not taken. Other neighbours give way when the cells are legalised.
proc blocked_in_place {block inst} {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    return 0
  }
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] ni {FIRM LOCKED FIXED} || [[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      return 1
    }
  }
  return 0
}

# Clock drivers
# Every clock net is held to a slew limit at its driver and at each of its loads, on whatever parasitics
# the session holds. A driver over the limit takes the next size of its kind. A driver that is already the
# largest of its kind and over the second, higher limit gets two repeaters, one for the loads on either side
# of it, each at the middle of its loads. A leaf net whose loads lie on both sides of a macro has to go round
# it below M6, and a repeater among the far loads gives them a sharp edge again. The repeaters delay their
# branch, so they are kept for the nets that resizing cannot mend.
#
# With trunk_repeaters at 0, trunk nets are resized but get no repeaters. A repeater on a trunk net delays
# every register below it by a buffer: in the tree stage, whose estimates put the trunk on M5 while it routes
# on M6 and M7, one repeater pair on a level-3 trunk net took the west port registers 26 ps past the mean
# arrival on average once routed (record closure-4). Every stage now calls it that way; the tree stage splits
# trunk nets instead (split_trunk_nets).
proc size_clock_drivers {block limit repeat_limit {trunk_repeaters 1}} {
  set trunk [dict create]
  if {!$trunk_repeaters} {
    foreach net [clock_trunk_nets $block] {
      dict set trunk [$net getName] 1
    }
  }
  set next_size [dict create]
  foreach family {{BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
                  {BUFx4 BUFx6f} {BUFx5 BUFx6f} {BUFx10 BUFx12f} {BUFx12 BUFx16f}
                  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}
                  {ICGx2p67DC ICGx3} {ICGx4DC ICGx5}} {
    foreach cell [lrange $family 0 end-1] next [lrange $family 1 end] {
      dict set next_size ${cell}_ASAP7_75t_L ${next}_ASAP7_75t_L
    }
  }
  set resized 0
  set repeaters 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads [list]
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $pin $x $y $iterm]
      } else {
        continue
      }
      set slew [get_property [get_pins $pin] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$driver eq "" || $worst <= $limit} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $next_size $master]} {
      replace_cell [$inst getName] [dict get $next_size $master]
      if {[blocked_in_place $block $inst]} {
        replace_cell [$inst getName] $master
        puts "Clock: [$net getName] at [format %.1f $worst] ps, driver $master held in place by a neighbour"
        continue
      }
      incr resized
      continue
    }
    if {$worst <= $repeat_limit} {
      continue
    }
    if {[dict exists $trunk [$net getName]]} {
      puts "Clock: trunk net [$net getName] at [format %.1f $worst] ps, driver $master left as it is"
      continue
    }
    if {![regexp {^(BUF|ICG)} $master] || [llength $loads] < 2} {
      puts "Clock: [$net getName] at [format %.1f $worst] ps, driver $master left as it is"
      continue
    }

    # Repeaters on both sides of the driver, along the longer span of the loads
    lassign [$driver getAvgXY] found driver_x driver_y
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
    set origin [expr {$axis == 1 ? $driver_x : $driver_y}]
    set sides [dict create low {} high {}]
    foreach load $loads {
      dict lappend sides [expr {[lindex $load $axis] < $origin ? "low" : "high"}] $load
    }
    regsub -all {[^A-Za-z0-9_]} [$net getName] _ name
    dict for {side group} $sides {
      if {[llength $group] == 0} {
        continue
      }
      set middle_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / 1000.0}]
      set middle_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] / 1000.0}]
      # A side with a single load has no spread of loads to drive: its slew comes from the wire to that load.
      # A repeater at the middle of its loads would stand at that load's input, add a buffer delay and
      # shorten no wire; on one layout the next round then repeated the net again beside the first pair
      # (run record signoff-9). Such a repeater goes halfway along the wire instead.
      if {[llength $group] == 1} {
        set middle_x [expr {($middle_x + $driver_x / 1000.0) / 2.0}]
        set middle_y [expr {($middle_y + $driver_y / 1000.0) / 2.0}]
      }
      insert_buffer -load_pins [get_pins [lmap load $group {lindex $load 0}]] \
        -buffer_cell BUFx16f_ASAP7_75t_L -location [list $middle_x $middle_y] \
        -buffer_name ${name}_${side}_repeater -net_name ${name}_${side}
      [[lindex $group 0 3] getNet] setSigType CLOCK
      incr repeaters
    }
  }
  return [list $resized $repeaters]
}

# Mean late arrival at the register and clock gate clock pins of a net
proc leaf_arrival {net} {
  set arrivals [list]
  set nets [list $net]
  # Where the tree builder has put buffers below a leaf, the registers one level further down count.
  while {[llength $arrivals] == 0 && [llength $nets] > 0} {
    set next [list]
    foreach leaf $nets {
      foreach iterm [$leaf getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
          lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        } elseif {$pin eq "A" && [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  if {[llength $arrivals] == 0} {
    error "clock net [$net getName] reaches no clock pin"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Extra wire, beyond the shortest, of a route below M6 between two points, in database units of 1 nm.
# Macros that stand less than 3 um apart, such as the stacked delay-line macros, leave no way between them.
proc detour {x1 y1 x2 y2 boxes} {
  set left [expr {min($x1, $x2)}]
  set right [expr {max($x1, $x2)}]
  set spans [list]
  foreach box $boxes {
    lassign $box box_left box_bottom box_right box_top
    if {$box_left < $right && $box_right > $left} {
      lappend spans [list $box_bottom $box_top]
    }
  }
  set merged [list]
  foreach span [lsort -integer -index 0 $spans] {
    if {[llength $merged] > 0 && [lindex $span 0] - [lindex $merged end 1] < 3000} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
      lappend merged $span
    }
  }
  set best 1e12
  foreach y [concat [list $y1 $y2] {*}[lmap span $merged {list [expr {[lindex $span 0] - 1000}] [expr {[lindex $span 1] + 1000}]}]] {
    set free 1
    foreach span $merged {
      if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
        set free 0
      }
    }
    if {$free} {
      set best [expr {min($best, abs($y - $y1) + abs($y - $y2) - abs($y1 - $y2))}]
    }
  }
  return $best
}

# Clock source of a net: the clock port, through buffers, inverters and clock gates, with each gate's enables.
# Two leaves with the same source carry the same clock, gated alike.
proc clock_source {net} {
  if {[llength [$net getBTerms]] > 0} {
    return "port [[lindex [$net getBTerms] 0] getName]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      return [clock_source [[$inst findITerm A] getNet]]
    } elseif {[string match INV* $master]} {
      return "inverted [clock_source [[$inst findITerm A] getNet]]"
    } elseif {[string match ICG* $master]} {
      return "gate [[[$inst findITerm ENA] getNet] getName] [[[$inst findITerm SE] getNet] getName]\
              [clock_source [[$inst findITerm CLK] getNet]]"
    }
    return "cell [$inst getName]"
  }
  return none
}

# Leaves across macros
# Macros block M1 to M4, and leaf nets keep below M6, so a leaf net cannot cross a macro from east to west.
# The tree builder does not know that, and a leaf whose registers lay on both sides of a macro was routed
# 70 um round it, at 63 ps of slew. Each register or clock gate that a macro cuts off from its leaf driver
# moves to the nearest leaf on its own side with the same clock source, gates and enables included, whose
# sinks arrive within 8 ps of its old leaf's. Sinks with no such leaf get a copy of their leaf buffer, or a
# repeater behind a clock gate.
proc reconnect_across_macros {block stage} {
  set macro_boxes [list]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set leaf_drivers [list]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks [list]
    set buffers [list]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && [regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"
                && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] == 0 || [string match port_leaf_* [$driver getName]]} {
      continue
    }
    # A clock buffer on a net that also reaches registers or gates keeps the net a leaf on M4 and M5, so
    # a macro cuts it off just the same.
    set sinks [concat $sinks $buffers]
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set output Y
    } elseif {[string match ICG* $master]} {
      set output GCLK
      set sinks [lmap iterm $sinks {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          continue
        }
        set iterm
      }]
    } else {
      continue
    }
    set kind [clock_source $net]
    lassign [[$driver findITerm $output] getAvgXY] found x y
    lappend leaf_drivers [list $net $x $y [leaf_arrival $net] $sinks $kind]
  }
  set moved 0
  set added [dict create]
  set cut_off [dict create]
  foreach leaf $leaf_drivers {
    lassign $leaf net x y arrival sinks kind
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found register_x register_y
      if {[detour $x $y $register_x $register_y $macro_boxes] < 20000} {
        continue
      }
      set best ""
      set best_distance 1e12
      foreach other $leaf_drivers {
        lassign $other other_net other_x other_y other_arrival other_sinks other_kind
        set distance [expr {abs($other_x - $register_x) + abs($other_y - $register_y)}]
        if {$other_net eq $net || $other_kind ne $kind || abs($other_arrival - $arrival) > 8.0 || $distance > 30000
            || $distance >= $best_distance
            || ([dict exists $added [$other_net getName]] && [dict get $added [$other_net getName]] >= 3)
            || [detour $other_x $other_y $register_x $register_y $macro_boxes] > 2000} {
          continue
        }
        set best $other_net
        set best_distance $distance
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        dict incr added [$best getName]
        incr moved
      } else {
        dict lappend cut_off [$net getName] [list [$iterm getInst] [[$iterm getMTerm] getName] $register_x $register_y]
      }
    }
  }
  # A copy of the leaf buffer among the cut-off sinks, on the buffer's own input. That net drives only
  # buffers, so it is a trunk net and may cross the macro on M6 and M7, and the copy arrives with the
  # buffer.
  dict for {name pins} $cut_off {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set middle_x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 2}]] / [llength $pins]}]
    set middle_y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 3}]] / [llength $pins]}]
    regsub -all {[^A-Za-z0-9_]} $name _ label

    # The equivalence check pairs clock gates by name and leaves a copy unpaired, so behind a gate the
    # cut-off registers get a repeater on the gate's output instead.
    if {[string match ICG* [[$driver getMaster] getName]]} {
      # A second buffer beside the gate drives the first one alone, so the wire between them is a trunk net
      # and crosses the macro on M6 and M7. With one repeater, the gate's own net had to go round the macro,
      # and each later pass found that repeater cut off in turn and added another in front of it.
      insert_buffer -load_pins [get_pins [lmap pin $pins {format %s/%s [[lindex $pin 0] getName] [lindex $pin 1]}]] \
        -buffer_cell BUFx12f_ASAP7_75t_L -location [list [expr {$middle_x / 1000.0}] [expr {$middle_y / 1000.0}]] \
        -buffer_name ${label}_${stage}_repeater -net_name ${label}_${stage}
      set repeated_net [[[lindex $pins 0 0] findITerm [lindex $pins 0 1]] getNet]
      $repeated_net setSigType CLOCK
      set repeater ""
      foreach iterm [$repeated_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set repeater [$iterm getInst]
        }
      }
      lassign [[$driver findITerm GCLK] getAvgXY] found gate_x gate_y
      insert_buffer -load_pins [get_pins [$repeater getName]/A] \
        -buffer_cell BUFx12f_ASAP7_75t_L -location [list [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}]] \
        -buffer_name ${label}_${stage}_crossing -net_name ${label}_${stage}_crossing
      [[$repeater findITerm A] getNet] setSigType CLOCK
      continue
    }
    set copy [odb::dbInst_create $block [$driver getMaster] "${label}_${stage}_copy"]
    $copy setLocation $middle_x $middle_y
    $copy setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${label}_${stage}_copy_clk"]
    $output setSigType CLOCK
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $output
      }
    }
    foreach pin $pins {
      set iterm [[lindex $pin 0] findITerm [lindex $pin 1]]
      $iterm disconnect
      $iterm connect $output
    }
  }
  return [list $moved [dict size $cut_off]]
}

# Trunk nets over the slew aim with the largest driver are split: a copy of the driver on the same input net
# takes the loads on one side of their median, and each driver stands at the middle of its own loads. Every
# load keeps the same number of buffers from the root, so the tree stays balanced, where a repeater would
# delay its branch by a buffer. A net with a single load gets a repeater halfway along it.
set ::trunk_splits 0
proc split_trunk_nets {block limit} {
  set largest {BUFx24_ASAP7_75t_L}
  set split 0
  set repeated 0
  foreach net [clock_trunk_nets $block] {
    set driver ""
    set loads [list]
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $pin $x $y $iterm]
      set slew [get_property [get_pins $pin] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$driver eq "" || $worst <= $limit} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    regsub -all {[^A-Za-z0-9_]} [$net getName] _ name
    lassign [$driver getAvgXY] found driver_x driver_y
    incr ::trunk_splits

    # A clock gate at its largest size cannot be copied, because the equivalence check pairs gates by name,
    # so a BUFx24 beside it drives the net instead. That gate's registers come one buffer later, so it is kept
    # for nets that would come out over the target once routed. Routed, these nets read 2.4 to 14.7 ps over
    # this estimate on the first layout of run record repair-1, where a net estimated at 39.8 ps came out at
    # 54.5 ps, over the clock slew limit, with no larger gate for the ECO stage to fit.
    if {$master eq "ICGx8DC_ASAP7_75t_L"} {
      if {$worst <= $limit + 2.0} {
        continue
      }
      insert_buffer -load_pins [get_pins [lmap load $loads {lindex $load 0}]] -buffer_cell BUFx24_ASAP7_75t_L \
        -location [list [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}]] \
        -buffer_name ${name}_gate_buffer_$::trunk_splits -net_name ${name}_gate_buffered_$::trunk_splits
      [[lindex $loads 0 3] getNet] setSigType CLOCK
      incr repeated
      continue
    }
    if {$master ni $largest} {
      continue
    }
    if {[llength $loads] == 1} {
      lassign [lindex $loads 0] pin x y
      insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx16f_ASAP7_75t_L \
        -location [list [expr {($x + $driver_x) / 2000.0}] [expr {($y + $driver_y) / 2000.0}]] \
        -buffer_name ${name}_repeater_$::trunk_splits -net_name ${name}_repeated_$::trunk_splits
      [[lindex $loads 0 3] getNet] setSigType CLOCK
      incr repeated
      continue
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]

    set input_net [[$inst findITerm A] getNet]
    set copy [odb::dbInst_create $block [$inst getMaster] "${name}_split_$::trunk_splits"]
    set output [odb::dbNet_create $block "${name}_split_${::trunk_splits}_clk"]
    $output setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $output
    foreach load $high {
      set iterm [lindex $load 3]
      $iterm disconnect
      $iterm connect $output
    }
    # Behind a clock gate, the largest gate already drives the net to the first buffer, so the first buffer
    # stays beside it and only the copy moves out, to the middle of the farther half.
    set gated 0
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    # The root buffer stays beside the clock port, and its copy stands beside it: moved to the middles of their
    # halves, they left the port to drive 200 um or more of wire on the trees of run records closure-9 and
    # closure-10, which only the clock tree check found.
    if {[llength [$input_net getBTerms]] > 0} {
      lassign [$inst getLocation] root_x root_y
      $copy setLocation $root_x $root_y
      $copy setPlacementStatus PLACED
      puts "Clock: root net [$net getName] split, the root buffer and its copy kept beside the clock port"
      incr split
      continue
    }
    set middles [list]
    foreach group [list $low $high] {
      lappend middles [list [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}] \
                            [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]]
    }
    if {$gated} {
      lassign [lindex $middles 0] low_x low_y
      lassign [lindex $middles 1] high_x high_y
      if {abs($low_x - $driver_x) + abs($low_y - $driver_y) > abs($high_x - $driver_x) + abs($high_y - $driver_y)} {
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
          }
        }
        foreach load $low {
          set iterm [lindex $load 3]
          $iterm disconnect
          $iterm connect $output
        }
        set middles [lreverse $middles]
      }
      # The copy stands halfway between the gate and the middle of its loads, so that neither the gate's net
      # nor the copy's is the whole way long.
      lassign [lindex $middles 1] x y
      $copy setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
      $copy setPlacementStatus PLACED
    } else {
      foreach middle $middles buffer [list $inst $copy] {
        lassign $middle x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      }
    }
    incr split
  }
  return [list $split $repeated]
}

# Trunk as built in the tree stage
# Later stages may size a trunk driver but must not add, remove or move a cell on a trunk net, so every cell
# on one is held FIRM, where the legaliser leaves it in place.
proc hold_trunk_cells {block} {
  set held 0
  foreach net [clock_trunk_nets $block] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus FIRM
        incr held
      }
    }
  }
  return $held
}

# Trunk of core_clk by level
# From the clock port down through buffers to the nets that reach registers: at each level the number of
# nets, the buffers that drive them, the wire of each net (routed length where it is routed, else the half
# perimeter of its pins), the slew at its loads and the delay of its driver and wire, at the slow corner.
proc report_trunk_levels {block file} {
  set report [open $file w]
  puts $report [format "%5s %5s %-34s %9s %9s %9s %9s %9s" level nets drivers wire_mean wire_max slew_max delay_mean \
                  arrival]
  set net [[$block findBTerm clk] getNet]
  set level_nets [list $net]
  set level 0
  while {[llength $level_nets] > 0} {
    set masters [dict create]
    set wires [list]
    set slews [list]
    set delays [list]
    set arrivals [list]
    set next [list]
    set trunk_level 0
    foreach net $level_nets {
      set xs [list]
      set ys [list]
      set driver ""
      set leaf 0
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          set master [[$iterm getInst] getMaster]
          if {[$master isBlock] || ![string match BUF* [$master getName]]} {
            set leaf 1
          }
        }
      }
      if {$leaf} {
        continue
      }
      set trunk_level 1
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
      }
      if {[$net getWire] ne "NULL"} {
        lappend wires [expr {[[$net getWire] getLength] / 1000.0}]
      } else {
        lappend wires [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                              + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
      }
      set input_arrival 0.0
      if {$driver ne ""} {
        dict incr masters [regsub {_ASAP7_75t_.*} [[$driver getMaster] getName] {}]
        set input_arrival [get_property [get_pins [$driver getName]/A] arrival_max_rise]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [get_pins [[$iterm getInst] getName]/A]
        lappend slews [get_property $pin slew_max]
        set arrival [get_property $pin arrival_max_rise]
        lappend arrivals $arrival
        lappend delays [expr {$arrival - $input_arrival}]
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {!$trunk_level} {
      break
    }
    set drivers [join [lmap {master count} $masters {format %s:%d $master $count}] " "]
    if {$drivers eq ""} {
      set drivers port
    }
    # A level whose trunk nets reach no buffer at all ends the table
    if {[llength $slews] == 0} {
      puts $report "$level: [llength $wires] trunk nets without loads"
      break
    }
    puts $report [format "%5d %5d %-34s %9.1f %9.1f %9.1f %9.1f %9.1f" $level [llength $wires] $drivers \
                    [expr {[tcl::mathop::+ {*}$wires] / [llength $wires]}] [tcl::mathfunc::max {*}$wires] \
                    [tcl::mathfunc::max {*}$slews] [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] \
                    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    set level_nets $next
    incr level
  }
  close $report
}
