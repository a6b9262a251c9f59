# Figures of a stage: slack, limits, area, threshold mix and clock tree

proc report_stage {stage} {
  set reports $::env(REPORTS)
  set block [ord::get_db_block]

  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_paths.rpt
  use_derates fast
  report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_hold_paths.rpt
  set hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]
  set hold_tns [expr {1e12 * [sta::total_negative_slack_cmd min]}]
  use_derates all
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_clock_skew > $reports/${stage}_skew.rpt

  # Threshold mix
  # The specification allows at most 25% of the cells in SLVT. Taps and fillers are left out of the count.
  set flavours [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $flavours]]

  # Clock pins of registers
  # OpenSTA holds propagated clock pins to the data limit only, so the 50 ps clock limit is checked here.
  # Latencies are the late arrival at SS and the early one at FF.
  set slew_worst 0.0
  set slew_pin ""
  set latencies [dict create slow {} fast {}]
  foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock == 1"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $slew_worst} {
      set slew_worst $slew
      set slew_pin [get_full_name $pin]
    }
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    dict lappend latencies slow [get_property $pin arrival_max_rise]
    dict lappend latencies fast [get_property $pin arrival_min_rise]
  }

  set figures [open $reports/${stage}_figures.rpt w]
  puts $figures [format "setup WNS %.1f ps, TNS %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
                   [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  puts $figures [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
  puts $figures [format "cells %d, SLVT %d (%.1f%%), LVT %d, RVT %d" $cells [dict get $flavours SL] \
                   [expr {100.0 * [dict get $flavours SL] / $cells}] [dict get $flavours L] [dict get $flavours R]]
  dict for {corner values} $latencies {
    set values [lsort -real $values]
    puts $figures [format "latency %s %.1f to %.1f ps, spread %.1f ps, %d registers" $corner \
                     [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] \
                     [llength $values]]
  }
  puts $figures [format "worst clock pin slew %.1f ps at %s" $slew_worst $slew_pin]
  close $figures
  report_design_area
  puts "Figures ($stage):"
  puts [exec cat $reports/${stage}_figures.rpt]
}
