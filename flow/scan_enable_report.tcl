# Timing of the scan_en tree in the shift mode, one corner a session: worst setup and hold from the port to
# every SE pin, by pin kind, the tree level by level and its worst input transition
# Environment: CORNER (SS or FF), SDC, DEF, SPEF, LIBERTY_DIR (sign-off's copies of the SEQ views), OUT,
# SIGNOFF_ROLE, LONGLIFE_DIR; FIRST_STAGES adds the synchroniser first stages' scan pins

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set out [open $::env(OUT) w]

# Physical and timing views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib.gz]]
    read_liberty [lindex $files 0]
  }
  read_liberty [glob $::env(LIBERTY_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_def $::env(DEF)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# Worst paths from scan_en
foreach side {max min} {
  puts $out "=== scan_en, $side"
  # The report runs in a scope of its own, which does not see the loop's variable, so the command carries it,
  # and its text comes back in the named variable, not as the result.
  set report [list report_checks -from [get_ports scan_en] -path_delay $side -group_path_count 3 \
                -format full_clock_expanded -fields {slew cap fanout} -digits 2]
  with_output_to_variable text $report
  puts $out $text
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 100000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
  set count 0
  set shortest 0.0
  set longest 0.0
  set failing 0
  set worst 1e9
  set by_kind [dict create]
  foreach path $paths {
    set slack [expr {[get_property $path slack] * 1.0}]
    set pin [get_property $path endpoint]
    set kind [get_property $pin lib_pin_name]
    set master [[[$pin instance] cell] name]
    regsub {x[0-9p]+[A-Z]*_ASAP7.*} $master {} family
    set key "$family/$kind"
    if {![dict exists $by_kind $key] || $slack < [lindex [dict get $by_kind $key] 1]} {
      dict set by_kind $key [list [expr {[dict exists $by_kind $key] ? [lindex [dict get $by_kind $key] 0] + 1 : 1}] $slack [get_full_name $pin]]
    } else {
      dict set by_kind $key [lreplace [dict get $by_kind $key] 0 0 [expr {[lindex [dict get $by_kind $key] 0] + 1}]]
    }
    set points [get_property $path points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    if {$count == 0} {
      set shortest $delay
      set longest $delay
    }
    set shortest [expr {min($shortest, $delay)}]
    set longest [expr {max($longest, $delay)}]
    incr count
    if {$slack < 0} {
      incr failing
      puts $out [format "failing %s %.2f ps %s" $side $slack [get_full_name $pin]]
    }
    set worst [expr {min($worst, $slack)}]
  }
  puts $out [format "summary %s: %d endpoints, %d failing, worst %.2f ps, port to pin %.1f to %.1f ps" \
               $side $count $failing $worst $shortest $longest]
  dict for {key value} $by_kind {
    lassign $value number slack pin
    puts $out [format "  %-12s %6d endpoints, worst %8.2f ps at %s" $key $number $slack $pin]
  }
}

# Tree from the port
# Buffers and inverters are followed level by level from the port to the SE pins.
set block [ord::get_db_block]
set net [[$block findBTerm scan_en] getNet]
set level 0
set frontier [list $net]
set worst_slew 0.0
set worst_slew_pin ""
set enables 0
while {[llength $frontier] > 0} {
  set next [list]
  set drivers 0
  set largest 0
  foreach net $frontier {
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr sinks
      set inst [$iterm getInst]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [expr {[get_property $pin slew_max] * 1.0}]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend next [[$inst findITerm Y] getNet]
      } else {
        incr enables
      }
    }
    incr drivers
    set largest [expr {max($largest, $sinks)}]
  }
  puts $out [format "level %d: %d nets, largest fan-out %d" $level $drivers $largest]
  set frontier $next
  incr level
}
puts $out [format "tree: %d levels of nets, %d enable pins, worst input slew %.2f ps at %s" \
             $level $enables $worst_slew $worst_slew_pin]

# Slew limits on the tree
puts $out [with_output_to_variable text {report_check_types -max_slew -violators -digits 2}]
close $out

# Synchroniser first stages, scan pins
if {[info exists ::env(FIRST_STAGES)]} {
  set scan_pins [get_pins {u_reg_port.*sync.stage[0]*/SE u_reg_port.*sync.stage[0]*/SI}]
  report_checks -to $scan_pins -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
    -digits 2 >> $::env(OUT)
  report_checks -to $scan_pins -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end \
    -digits 2 >> $::env(OUT)
}
