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
