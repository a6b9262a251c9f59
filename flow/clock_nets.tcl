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
# M2 and M3. A layer range on each trunk net holds those on M6 and M7 as well.
proc hold_trunk_layers {block} {
  set names [lmap net [clock_trunk_nets $block] {$net getName}]
  if {[llength $names] > 0} {
    set_net_routing -layers M6-M7 [get_nets $names]
  }
  return [llength $names]
}

# Clock drivers
# Every clock net is held to a slew limit at its driver and at each of its loads, on whatever parasitics
# the session holds. A driver over the limit takes the next size of its kind. A driver that is already the
# largest of its kind and over the second, higher limit gets two repeaters, one for the loads on either side
# of it, each half way between the driver and the middle of its loads. The repeaters delay their branch, so
# they are kept for the nets that resizing cannot mend.
proc size_clock_drivers {block limit repeat_limit} {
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
      incr resized
      continue
    }
    if {$worst <= $repeat_limit} {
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
      set middle_x [expr {([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] \
                           + $driver_x) / 2000.0}]
      set middle_y [expr {([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] \
                           + $driver_y) / 2000.0}]
      insert_buffer -load_pins [get_pins [lmap load $group {lindex $load 0}]] \
        -buffer_cell BUFx16f_ASAP7_75t_L -location [list $middle_x $middle_y] \
        -buffer_name ${name}_${side}_repeater -net_name ${name}_${side}
      [[lindex $group 0 3] getNet] setSigType CLOCK
      incr repeaters
    }
  }
  return [list $resized $repeaters]
}
