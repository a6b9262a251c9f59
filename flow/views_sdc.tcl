# Hand-off SDC of each mode, written flat from the project's constraints and their comments

set constraints_dir [file normalize [file join [file dirname [file normalize [info script]]] .. constraints]]
set longlife_dir [file normalize $::env(LONGLIFE_DIR)]

# Reference registers of the port budgets
# The budgets count from the clock arrival at the register nearest the mean, which the sign-off helper picks
# in this session at the slow corner. The hand-off files name that register's clock pin, so that they read
# without the helper.
foreach clock {core_clk reg_clk} {
  lassign [at_mean_arrival $clock] - - option pin
  if {$option ne "-reference_pin"} {
    error "no reference register for $clock: its clock is not propagated"
  }
  set reference_pin($clock) [get_full_name $pin]
}

# Replay
# The mode's SDC runs in a second interpreter, where queries return their own text and each constraint is
# kept with the file and line it came from. Drivers, loads and derates belong to the top's nets and corners,
# so they are dropped. Only files of the constraints and long-life folders are read.
set replay_script {
  set recorded {}

  proc query {name args} {
    set flags {}
    set patterns {}
    foreach word $args {
      if {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {[regexp {[\s{}]} $pattern]} {
        error "$name pattern '$pattern' cannot be written"
      }
    }
    set text [join [concat $name $flags] " "]
    if {[llength $patterns]} {
      append text " {[join $patterns " "]}"
    }
    return "\[$text\]"
  }
  foreach name {get_ports get_pins get_cells get_clocks get_lib_cells all_clocks all_inputs all_outputs
                current_design} {
    proc $name {args} "query $name {*}\$args"
  }

  proc source_line {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict exists $frame file] && [file dirname [dict get $frame file]] in $::read_folders} {
        return [list [dict get $frame file] [dict get $frame line]]
      }
    }
    error "constraint outside the project's files"
  }

  proc record {name args} {
    set words [list $name]
    foreach word $args {
      if {[regexp {^\[(get_|all_|current_design)} $word] || [regexp {^[-\w.]+$} $word]} {
        lappend words $word
      } else {
        lappend words [list $word]
      }
    }
    lappend ::recorded [concat [source_line] [list [join $words " "]]]
  }
  foreach name {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
                set_clock_groups set_case_analysis set_disable_timing set_input_delay set_output_delay set_max_delay
                set_min_delay set_false_path set_multicycle_path set_max_transition set_max_fanout} {
    proc $name {args} "record $name {*}\$args"
  }
  foreach name {set_driving_cell set_load set_timing_derate} {
    proc $name {args} {}
  }

  proc at_mean_arrival {clock} {
    list -clock $clock -reference_pin [get_pins $::reference_pin($clock)]
  }

  rename source tcl_source
  proc source {file} {
    if {[file dirname [file normalize $file]] ni $::read_folders} {
      return
    }
    uplevel 1 [list tcl_source $file]
  }
}

# Comments of a constraint: the heading of its paragraph and the lines right above it
proc comment_blocks {file line} {
  global source_lines
  if {![info exists source_lines($file)]} {
    set handle [open $file]
    set source_lines($file) [split [read $handle] "\n"]
    close $handle
  }
  set lines [concat [list ""] $source_lines($file)]

  set own $line
  while {$own > 1 && [string match "#*" [string trim [lindex $lines $own-1]]]} {
    incr own -1
  }
  set top $own
  while {$top > 1 && [string trim [lindex $lines $top-1]] ne ""} {
    incr top -1
  }
  set heading_end $top
  while {$heading_end < $line && [string match "#*" [string trim [lindex $lines $heading_end]]]} {
    incr heading_end
  }

  set blocks {}
  if {$heading_end > $top} {
    lappend blocks "$file:$top" heading [lrange $lines $top $heading_end-1]
  }
  if {$own < $line && $own >= $heading_end} {
    lappend blocks "$file:$own" own [lrange $lines $own $line-1]
  }
  return $blocks
}

foreach mode {func shift capture} {
  set replay [interp create]
  $replay eval [list set read_folders [list $constraints_dir $longlife_dir]]
  $replay eval [list array set reference_pin [array get reference_pin]]
  $replay eval $replay_script
  $replay eval [list source [file join $constraints_dir rre_$mode.sdc]]
  set recorded [$replay eval {set recorded}]
  interp delete $replay

  set out [open $views/rre_$mode.sdc w]
  puts $out "# rre constraints for the top, $mode mode"
  puts $out "# Port budgets count from the clock at the block's register nearest the mean arrival of its"
  puts $out "# registers at the slow corner (-reference_pin). Drivers, loads and corner derates are the top's"
  puts $out "# own and are not set here."
  set written {}
  foreach entry $recorded {
    lassign $entry file line command
    foreach {key kind text} [comment_blocks $file $line] {
      if {$key in $written} continue
      lappend written $key
      if {$kind eq "heading"} {
        puts $out ""
      }
      puts $out [join [lmap comment $text {string trim $comment}] "\n"]
    }
    puts $out $command
  }
  puts $out ""
  puts $out "# Clock trees"
  puts $out "# The block's trees are built, so its clocks are propagated through them."
  puts $out "set_propagated_clock \[all_clocks\]"
  close $out
  puts "Views: $mode constraints, [llength $recorded] commands"
}
