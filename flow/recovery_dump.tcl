# Instances of one layout stage for the recovery report, and on the final database the walk of every added buffer
# Environment: RESULTS, RECOVERY_STAGE (floorplan, place, cts, route, eco or final), RECOVERY_WORK; NETLIST for final

set results $::env(RESULTS)
set stage $::env(RECOVERY_STAGE)
set work $::env(RECOVERY_WORK)
set databases {floorplan 2_floorplan place 3_place cts 4_cts route 5_route eco 6_eco final final}
if {![dict exists $databases $stage]} {
  error "unknown stage $stage"
}
read_db $results/[dict get $databases $stage].odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $work

# Instance list
# Names are written without the escapes of the database, as the power table and the netlist reader give them.
set count 0
set list_file [open $work/instances_$stage.tsv.new w]
puts $list_file "instance\tmaster\ttype\tarea_um2"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  puts $list_file [format "%s\t%s\t%s\t%.6f" [string map {\\ {}} [$inst getName]] [$master getName] \
                     [$master getType] $area]
  incr count
}
close $list_file
if {$count == 0} {
  error "$stage database holds no instances"
}
file rename -force $work/instances_$stage.tsv.new $work/instances_$stage.tsv
puts "Recovery: $stage, $count instances"
if {$stage ne "final"} {
  exit
}

# Library cell areas, for synthesized cells that no database holds any more
set master_file [open $work/masters.tsv.new w]
puts $master_file "master\ttype\tarea_um2"
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    puts $master_file [format "%s\t%s\t%.6f" [$master getName] [$master getType] \
                         [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]]
  }
}
close $master_file
file rename -force $work/masters.tsv.new $work/masters.tsv

# Synthesized instances
set netlist [open $::env(NETLIST)]
set text [read $netlist]
close $netlist
set synthesized [dict create]
foreach {line name} [regexp -all -inline -line {^\s*[A-Za-z_][A-Za-z0-9_]*\s+\\?(\S+)\s*\($} $text] {
  dict set synthesized $name 1
}
unset text
if {[dict size $synthesized] == 0} {
  error "no instances read from $::env(NETLIST)"
}

# Buffers and inverters: one signal input and one signal output
set single_masters [dict create]
proc single_stage {master} {
  global single_masters
  set name [$master getName]
  if {![dict exists $single_masters $name]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT {incr inputs}
        OUTPUT {incr outputs}
        default {incr inputs 10}
      }
    }
    dict set single_masters $name [expr {![$master isBlock] && $inputs == 1 && $outputs == 1}]
  }
  return [dict get $single_masters $name]
}

proc is_added {inst} {
  return [expr {![dict exists $::synthesized [string map {\\ {}} [$inst getName]]]}]
}

proc is_added_buffer {inst} {
  return [expr {[is_added $inst] && [single_stage [$inst getMaster]]}]
}

proc pin_of {inst io} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq $io} {
      return $iterm
    }
  }
  return NULL
}

# Top-level unit of an instance name: the first name component, with the generate index of an engine. Cells
# named by synthesis (_123_) or by the repair tools carry no hierarchy and get no unit.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[string index $name 0] eq "_" || [string first . $name] < 0} {
    return ""
  }
  return [lindex [split $name .] 0]
}

# Registers on a port register leaf, which the tree stage hangs on port_leaf buffers and their copies
set port_leaf_nets [dict create]
proc port_register {inst} {
  global port_leaf_nets
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    return 0
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  set net [$clock getNet]
  set key [$net getName]
  if {![dict exists $port_leaf_nets $key]} {
    set found 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(clone_[0-9]+_)?port_leaf_} [[$iterm getInst] getName]]} {
        set found 1
      }
    }
    dict set port_leaf_nets $key $found
  }
  return [dict get $port_leaf_nets $key]
}

# Original loads below a net
# Added buffers and inverters are passed through. A summary holds the load counts by kind, the units of the
# loads and the largest x+y, x-y, -x+y and -x-y of their pins, from which the farthest load from any point
# follows exactly.
set summaries [dict create]
proc loads_below {net} {
  global summaries
  set key [$net getName]
  if {[dict exists $summaries $key]} {
    return [dict get $summaries $key]
  }
  set loads 0
  set macro 0
  set scan_in 0
  set scan_enable 0
  set clock_pins 0
  set out_ports 0
  set port_registers 0
  set added_logic 0
  set units [list]
  set corners {-1e18 -1e18 -1e18 -1e18}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    incr loads
    incr out_ports
    set box [$bterm getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set corners [lmap corner $corners value [list [expr {$x + $y}] [expr {$x - $y}] [expr {-$x + $y}] [expr {-$x - $y}]] {
      expr {max($corner, $value)}
    }]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_added_buffer $inst]} {
      set output [pin_of $inst OUTPUT]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lassign [loads_below [$output getNet]] below_loads below_macro below_scan_in below_scan_enable below_clock \
        below_ports below_registers below_logic below_units below_corners
      incr loads $below_loads
      incr macro $below_macro
      incr scan_in $below_scan_in
      incr scan_enable $below_scan_enable
      incr clock_pins $below_clock
      incr out_ports $below_ports
      incr port_registers $below_registers
      incr added_logic $below_logic
      set units [lsort -unique [concat $units $below_units]]
      set corners [lmap corner $corners value $below_corners {expr {max($corner, $value)}}]
      continue
    }
    incr loads
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      incr macro
    } elseif {[is_added $inst]} {
      incr added_logic
    }
    if {$pin eq "SI" && [string match SDF* [$master getName]]} {
      incr scan_in
    } elseif {$pin eq "SE"} {
      incr scan_enable
    } elseif {$pin eq "CLK"} {
      incr clock_pins
    }
    if {[port_register $inst]} {
      incr port_registers
    }
    set unit [unit_of [$inst getName]]
    if {$unit ne "" && $unit ni $units} {
      lappend units $unit
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    set corners [lmap corner $corners value [list [expr {$x + $y}] [expr {$x - $y}] [expr {-$x + $y}] [expr {-$x - $y}]] {
      expr {max($corner, $value)}
    }]
  }
  set summary [list $loads $macro $scan_in $scan_enable $clock_pins $out_ports $port_registers $added_logic \
                 [lsort $units] $corners]
  dict set summaries $key $summary
  return $summary
}

# Original driver above a buffer
# The walk goes up through added buffers and inverters to a port, a synthesized cell or an added cell of
# more than one input, which the report counts as added logic.
set roots [dict create]
proc root_of {inst} {
  global roots
  set key [$inst getName]
  if {[dict exists $roots $key]} {
    return [dict get $roots $key]
  }
  set root [list none "" "" 0 0 ""]
  set input [pin_of $inst INPUT]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set box [$bterm getBBox]
        set root [list port [$bterm getName] "" [$box xCenter] [$box yCenter] $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[is_added_buffer $driver]} {
        set root [root_of $driver]
      } else {
        lassign [$iterm getAvgXY] found x y
        set kind [expr {[is_added $driver] ? "added" : "cell"}]
        set root [list $kind "[string map {\\ {}} [$driver getName]]/[[$iterm getMTerm] getName]" \
                    [[$driver getMaster] getName] $x $y $net]
      }
    }
  }
  dict set roots $key $root
  return $root
}

# Walk of every added buffer and inverter
set walk_file [open $work/walk_final.tsv.new w]
puts $walk_file [join {instance master clock root_kind root root_master root_unit loads net_loads macro_loads \
                         scan_in_loads scan_enable_loads clock_loads out_port_loads port_register_loads added_logic_loads \
                         load_units farthest_um} \t]
set walked 0
set started [clock seconds]
foreach inst [$block getInsts] {
  if {![is_added_buffer $inst]} {
    continue
  }
  set input [pin_of $inst INPUT]
  set output [pin_of $inst OUTPUT]
  set clock 0
  foreach iterm [list $input $output] {
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  lassign [root_of $inst] root_kind root root_master root_x root_y root_net
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    set summary [list 0 0 0 0 0 0 0 0 {} {-1e18 -1e18 -1e18 -1e18}]
  } else {
    set summary [loads_below [$output getNet]]
  }
  lassign $summary loads macro scan_in scan_enable clock_pins out_ports port_registers added_logic units corners
  set net_loads $loads
  if {$root_net ne ""} {
    set net_loads [lindex [loads_below $root_net] 0]
  }
  set farthest -1
  if {$loads > 0 && $root_kind ne "none"} {
    lassign $corners plus_plus plus_minus minus_plus minus_minus
    set farthest [expr {max($plus_plus - ($root_x + $root_y), $plus_minus - ($root_x - $root_y),
                            $minus_plus - (-$root_x + $root_y), $minus_minus - (-$root_x - $root_y)) / double($dbu)}]
  }
  set root_unit [expr {$root_kind eq "cell" ? [unit_of $root] : ""}]
  puts $walk_file [join [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $clock $root_kind \
                           $root $root_master $root_unit $loads $net_loads $macro $scan_in $scan_enable $clock_pins \
                           $out_ports $port_registers $added_logic [join $units ,] [format %.1f $farthest]] \t]
  incr walked
}
close $walk_file
file rename -force $work/walk_final.tsv.new $work/walk_final.tsv
puts "Recovery: $walked added buffers and inverters walked in [expr {[clock seconds] - $started}] s"
