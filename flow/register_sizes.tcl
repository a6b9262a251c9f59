# Register sizes for power
# Setup repair after the tree makes about 4,800 of the 25,458 scan flops larger than SDFHx1, and most of them
# keep that size with over 25 ps of slack once routed. A larger flop costs internal power at every clock edge,
# whether its data moves or not: at TT, SDFHx2 about a quarter more than SDFHx1, SDFHx3 and SDFHx4 about three
# times as much. Each larger flop is tried at the smaller sizes, smallest first, and keeps the first with which
# the setup slack at its output stays at or over the margin and every pin on its output net stays under the
# slew aim. A slower clock-to-output only adds to hold slack.
proc downsize_registers {margin_ps slew_aim_ps} {
  set tried 0
  set kept 0
  foreach inst [get_cells -filter "ref_name =~ SDFHx*"] {
    set master [get_property $inst ref_name]
    if {![regexp {^SDFHx([2-4])_(.*)$} $master -> size suffix]} {
      continue
    }
    set name [get_full_name $inst]
    set output [get_pins $name/QN]
    set slack [get_property $output slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack < $margin_ps} {
      continue
    }
    incr tried
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    for {set smaller 1} {$smaller < $size} {incr smaller} {
      replace_cell $name SDFHx${smaller}_$suffix
      set fits [expr {[get_property $output slack_max] >= $margin_ps}]
      foreach pin $loads {
        if {!$fits} {
          break
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $slew_aim_ps} {
          set fits 0
        }
      }
      if {$fits} {
        incr kept
        break
      }
      replace_cell $name $master
    }
  }
  return [list $tried $kept]
}

# Buffer and inverter sizes for power and area
# Repair sizes its buffers and inverters for the slack it sees at the time, and many of them end with far more
# slack once routed. Each one on a data net is stepped down one size at a time, within its threshold voltage,
# while the setup slack at its output stays at or over the margin and every pin on its output net stays under
# the slew aim. A smaller cell also loads its driver less. Clock, scan enable and hold cells are left alone.
set ::buffer_steps {
  BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
  INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13
}
proc downsize_buffers {margin_ps slew_aim_ps} {
  set tried 0
  set steps 0
  foreach inst [get_cells -filter "ref_name =~ BUFx* || ref_name =~ INVx*"] {
    set name [get_full_name $inst]
    if {[regexp {^(clk|clknet|port_leaf|clone|scan_en|hold)} $name] || [string match *_buffer* $name]
        || [string match *_feed $name]} {
      continue
    }
    set output [get_pins $name/Y]
    set slack [get_property $output slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack < $margin_ps} {
      continue
    }
    if {![regexp {^((BUF|INV)x[0-9]+f?)_(.*)$} [get_property $inst ref_name] -> size kind suffix]} {
      continue
    }
    set index [lsearch -exact $::buffer_steps $size]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    incr tried
    while {$index > 0 && [string match ${kind}* [lindex $::buffer_steps [expr {$index - 1}]]]} {
      set master [get_property $inst ref_name]
      replace_cell $name [lindex $::buffer_steps [expr {$index - 1}]]_$suffix
      set fits [expr {[get_property $output slack_max] >= $margin_ps}]
      foreach pin $loads {
        if {!$fits} {
          break
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $slew_aim_ps} {
          set fits 0
        }
      }
      if {!$fits} {
        replace_cell $name $master
        break
      }
      incr steps
      incr index -1
    }
  }
  return [list $tried $steps]
}
