# Hand-off views read back in a fresh session: a block Liberty, or the netlist with its SPEF or one mode's SDC

set check $::env(VIEW_CHECK)
suppress_msg 1212

# Kit libraries of one corner, for the netlist
proc read_kit_libraries {platform tag} {
  foreach vt {LVT RVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
}

switch $check {
  liberty {
    read_liberty $::env(LIBERTY)
    set cells [get_lib_cells */*]
    foreach cell $cells {
      puts "cell [get_name $cell]"
    }
    set cell [lindex $cells 0]
    foreach pin [get_lib_pins -of_objects $cell] {
      if {![$pin is_bus]} {
        puts "pin [get_name $pin] [get_property $pin direction]"
      }
    }
    foreach arc [$cell timing_arc_sets] {
      set from [$arc from]
      set from_name [expr {$from eq "NULL" ? "-" : [get_name $from]}]
      puts "arc $from_name [get_name [$arc to]] [string map {" " _} [$arc role]]"
    }

    # One clock-to-output arc timed through the cell, with the clock propagated and ideal
    # The extracted model carries the clock tree in its arcs, and an ideal clock takes the tree back out, so the
    # difference is the insertion delay.
    set clock_pin $::env(CLOCK_PIN)
    set output_pin $::env(OUTPUT_PIN)
    set wrapper [file join $::env(WORK) wrapper.v]
    set handle [open $wrapper w]
    puts $handle "module view_wrapper (clock, data);"
    puts $handle "  input clock;"
    puts $handle "  output data;"
    puts $handle "  [get_name $cell] u_block (.$clock_pin\(clock\), .$output_pin\(data\));"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design view_wrapper
    create_clock -name clock -period 10000 [get_ports clock]
    set_input_transition 10 [get_ports clock]
    set_output_delay 0 -clock clock [get_ports data]
    set_propagated_clock [all_clocks]
    foreach path_end [find_timing_paths -to [get_ports data] -path_delay max] {
      puts "arrival propagated [sta::time_sta_ui [$path_end data_arrival_time]]"
    }
    unset_propagated_clock [all_clocks]
    foreach path_end [find_timing_paths -to [get_ports data] -path_delay max] {
      puts "arrival ideal [sta::time_sta_ui [$path_end data_arrival_time]]"
    }
  }

  netlist {
    read_kit_libraries $::env(PLATFORM_DIR) $::env(CORNER_TAG)
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
    foreach port [get_ports *] {
      puts "port [get_full_name $port] [get_property $port direction]"
    }
    read_spef $::env(SPEF)

    # Drivers of unconnected outputs (a full adder's spare carry, unused macro bits) have no net to annotate.
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set unconnected 0
    foreach line [lrange [split $report "\n"] 1 end] {
      set name [string trim $line]
      if {$name eq "" || [string match "Found *" $name]} continue
      set pin [get_pins $name]
      set net [$pin net]
      if {$net eq "NULL" || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        incr unconnected
      } else {
        puts "unannotated $name"
      }
    }
    puts "unconnected drivers $unconnected"
    puts [string trim [lindex [split $report "\n"] end-1]]
  }

  sdc {
    read_kit_libraries $::env(PLATFORM_DIR) $::env(CORNER_TAG)
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
    puts "read_sdc [file tail $::env(SDC_FILE)]"
    read_sdc $::env(SDC_FILE)
    puts "clocks [llength [all_clocks]]"

    # Clock gates held open
    # OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, and leaves the
    # registers behind it unclocked. Those test enables are released here, which times the registers as behind
    # an open gate.
    set held_open {}
    set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
    foreach pin [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"] {
      if {[sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held_open $pin
      }
    }
    puts "held open [llength $held_open]"
    if {[llength $held_open]} {
      with_output_to_variable report { check_setup -verbose }
      if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $report -> count]} {
        puts "untimed behind gates $count"
      }
      suppress_msg 1521
      set_case_analysis 0 $held_open
    }

    # Ports and endpoints that check_setup lists pass where a set_max_delay bounds them, as for the resets.
    with_output_to_variable report { check_setup -verbose }
    set kind ""
    foreach line [split $report "\n"] {
      if {[string trim $line] eq ""} continue
      if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} {
        puts "warning $kind"
        continue
      }
      if {![string match " *" $line] || $kind eq ""} {
        puts "setup $line"
        continue
      }
      set name [string trim $line]
      set ends {}
      if {[string match "input port* missing set_input_delay" $kind]} {
        set ends [find_timing_paths -from [get_ports $name] -path_delay max]
      } elseif {[string match "unconstrained endpoint*" $kind]} {
        set endpoint [get_pins -quiet $name]
        if {$endpoint eq ""} {
          set endpoint [get_ports $name]
        }
        set ends [find_timing_paths -to $endpoint -path_delay max]
      }
      set bounded 0
      foreach path_end $ends {
        if {[$path_end is_path_delay]} {
          set bounded 1
        }
      }
      puts "[expr {$bounded ? "bounded" : "item"}] $kind: $name"
    }
    puts "check_setup done"
  }
}
