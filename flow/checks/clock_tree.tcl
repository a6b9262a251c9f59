# Clock tree figures of a layout at one corner role: skew, insertion delay, clock and data pin slew,
# utilization, port registers, macro clock pins

set platform $::env(PLATFORM_DIR)
set tag $::env(CORNER_TAG)
set figures_file $::env(OUT_FIGURES)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach vt {LVT RVT SLVT} {
  foreach family {INVBUF SIMPLE AO OA} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib.gz]]
    read_liberty [lindex $files 0]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_def $::env(DEF_FILE)

# Constraints as after the tree, which makes the clocks propagated
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Parasitics
source $platform/setRC.tcl
switch $::env(PARASITICS) {
  spef {
    read_spef $::env(SPEF_FILE)
  }
  extract {
    # Extraction alone leaves the timer without the parasitics, so they go through a SPEF file.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(OUT_SPEF)
    read_spef $::env(OUT_SPEF)
  }
  default {
    estimate_parasitics -placement
  }
}

set figures [open $figures_file w]
puts $figures "parasitics $::env(PARASITICS)"

# Utilization
# Cells and macros over the core, the way the flow reports it. Fill and decap cells are left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts $figures [format "utilization %.2f" [expr {100.0 * $cell_area / $core_area}]]

# Clock pin slew
# Every input pin on a clock net counts: buffers, clock gates, registers and macros.
set slew_count 0
set slew_worst 0.0
set slew_pin none
set slew_limit $::env(CLOCK_SLEW_PS)
set slew_target $::env(CLOCK_SLEW_TARGET_PS)
set slew_over 0
set slew_over_target 0
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    incr slew_count
    if {$slew > $slew_limit} {
      incr slew_over
    }
    if {$slew > $slew_target} {
      incr slew_over_target
    }
    if {$slew > $slew_worst} {
      set slew_worst $slew
      set slew_pin [get_full_name $pin]
    }
  }
}
puts $figures [format "clock_pins %d" $slew_count]
puts $figures [format "slew_worst %.2f %s" $slew_worst $slew_pin]
puts $figures [format "slew_over %d" $slew_over]
puts $figures [format "slew_over_target %d" $slew_over_target]

# Data pin slew
# Every cell pin off the clock nets counts, inputs and outputs, and so do the output ports. The timer's own calls
# stand in for get_pins and get_property, whose argument handling is most of the time on half a million pins.
# Pins held constant by case analysis or left open have no transition and are counted apart.
set clock_pins [dict create]
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    dict set clock_pins $pin 1
  }
}
set data_count 0
set data_worst 0.0
set data_pin none
set data_limit $::env(DATA_SLEW_PS)
set data_over 0
set untimed_count 0
set untimed_pin none
set data_pins [sta::find_pins_hier_matching * 0 0]
foreach port [all_outputs] {
  lappend data_pins [sta::get_port_pin $port]
}
foreach pin $data_pins {
  if {[dict exists $clock_pins $pin]} {
    continue
  }
  set slew [sta::pin_property $pin slew_max]
  if {$slew eq "" || $slew == 0.0} {
    if {$untimed_count == 0} {
      set untimed_pin [get_full_name $pin]
    }
    incr untimed_count
    continue
  }
  incr data_count
  if {$slew > $data_limit} {
    incr data_over
  }
  if {$slew > $data_worst} {
    set data_worst $slew
    set data_pin $pin
  }
}
if {$data_pin ne "none"} {
  set data_pin [get_full_name $data_pin]
}
puts $figures [format "data_pins %d" $data_count]
puts $figures [format "data_worst %.2f %s" $data_worst $data_pin]
puts $figures [format "data_over %d" $data_over]
puts $figures [format "data_untimed %d %s" $untimed_count $untimed_pin]

# Insertion delay at register and macro clock pins, late and early arrival, by clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach kind {register macro} {
    set late {}
    set early {}
    foreach pin [get_pins -of_objects [all_registers -clock $name] -filter "is_register_clock == 1"] {
      set macro [regexp {^fake} [get_property [get_cells -of_objects $pin] ref_name]]
      if {($kind eq "macro") != $macro} {
        continue
      }
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    if {$late eq {}} {
      continue
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    puts $figures [format "latency %s %s %d %.2f %.2f %.2f %.2f" $name $kind [llength $late] \
                     [lindex $early 0] [lindex $early end] [lindex $late 0] [lindex $late end]]
    if {$kind eq "register"} {
      puts $figures [format "early_mean %s %d %.3f" $name [llength $early] \
                       [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
    }
  }
}

# Macro clock pins, as the library marks them, with their early arrival
# An open clock pin still reads an arrival of 0, so the clocks that reach each pin are written too.
foreach cell [get_cells -filter "ref_name =~ fake*" *] {
  set clock_ports {}
  foreach port [get_lib_pins -of_objects [get_lib_cells -of_objects $cell]] {
    if {[get_property $port is_clock]} {
      lappend clock_ports [get_name $port]
    }
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[lsearch -exact $clock_ports [get_property $pin lib_pin_name]] < 0} {
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set early [get_property $pin arrival_min_rise]
    if {$clocks eq {} || $early eq ""} {
      puts $figures [format "macro_clock %s none none" [get_full_name $pin]]
    } else {
      puts $figures [format "macro_clock %s %s %.2f" [get_full_name $pin] [join $clocks ,] $early]
    }
  }
}

# Clock periods
foreach clock [all_clocks] {
  puts $figures [format "period %s %.2f" [get_name $clock] [get_property $clock period]]
}
close $figures

# Late arrival at every flop clock pin
set arrivals [open $::env(OUT_ARRIVALS) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    if {[regexp {^fake} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set flop_clock([get_full_name [get_cells -of_objects $pin]]) [get_full_name $pin]
    puts $arrivals [format "register %s %.2f %s" $name [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}

# Ports with an input or output delay
# The timer has no query for port delays, so the constraints in force are written out and read back.
set constraints_file [file join [file dirname $::env(OUT_ARRIVALS)] constraints_$tag.sdc]
write_sdc -no_timestamp $constraints_file
set delayed [dict create]
set handle [open $constraints_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> direction port]} {
    dict set delayed $port $direction
  }
}
close $handle

# Side of the die by the nearest edge of the die box
set die [$block getDieArea]
foreach side {west east north south} {
  set side_ports($side,input) {}
  set side_ports($side,output) {}
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  # Clock and reset ports carry no delay. Scan ports keep theirs, because their paths are timed in this mode too.
  if {![dict exists $delayed $name]} {
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "port $name has no pin in the layout"
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
              [expr {[$die yMax] - $y}] north [expr {$y - [$die yMin]}] south]
  set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
  lappend side_ports($side,[dict get $delayed $name]) $port
}

# Port registers by side
# Flops whose data or scan input an input port reaches through logic alone, or whose output reaches an output
# port the same way. The search stops at pins held by case analysis, so a scan enable tied off in this mode
# adds no register. Clock gates are not flops and stay out.
foreach side {west east north south} {
  set inputs $side_ports($side,input)
  set outputs $side_ports($side,output)
  puts $arrivals [format "ports %s %d %d" $side [llength $inputs] [llength $outputs]]
  if {$inputs ne {}} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[info exists flop_clock($cell)] && $flop_clock($cell) ne [get_full_name $pin]} {
        puts $arrivals "port $side input $flop_clock($cell)"
      }
    }
  }
  if {$outputs ne {}} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[info exists flop_clock($cell)] && $flop_clock($cell) eq [get_full_name $pin]} {
        puts $arrivals "port $side output $flop_clock($cell)"
      }
    }
  }
}
close $arrivals

# Skew as OpenSTA reports it
sta::redirect_file_begin $::env(OUT_SKEW)
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
sta::redirect_file_end
