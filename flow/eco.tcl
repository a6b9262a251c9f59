# ECO stage: the last repairs on the routed database, then incremental global and detailed route

source [file join [file dirname [info script]] corners.tcl]
set flow_dir [file dirname [file normalize [info script]]]

read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/rre_layout.sdc
source $flow_dir/rc.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/clock_nets.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]
puts "Eco: [hold_trunk_cells $block] trunk cells held in place"

# Parasitics of the routed wires
source $flow_dir/extraction.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_eco_input.spef
read_spef $results/6_eco_input.spef
# The port budgets name the register nearest the mean clock arrival, which the constraints pick when they are
# read; they are read again on these wires, as sign-off reads them after its parasitics. Read before any wire,
# the pick can lie a few ps off the mean on the routed tree (run record closure-9).
read_sdc $flow_dir/../constraints/rre_layout.sdc
report_stage eco_input

# Pins and places of every net's cells, to find the nets that a repair touches
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries [list]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Clock nets with an input pin over the sizing aim whose driver has a larger size. The rerouting of a round
# moves neighbouring wires, so a clock net can come out over the aim after its round (run record closure-9);
# the stage goes on while any is left.
proc clock_nets_to_size {block limit} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
    if {$driver ne "" && $worst > $limit
        && [regexp {^(BUF|ICG)} [[$driver getMaster] getName]]
        && ![regexp {^(BUFx24|ICGx8DC)_} [[$driver getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Data nets with far more wire than their pins need: over three times their span plus 60 um, or, with
# slow_only set or a load over 76 ps, over twice their span plus 30 um
proc detour_nets {block slow_only} {
  set detours [list]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set xs [list]
    set ys [list]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    set wire [expr {[[$net getWire] getLength] / 1000.0}]
    if {$wire > 3.0 * $span + 60.0 && !$slow_only} {
      lappend detours $net
    } elseif {$wire > 2.0 * $span + 30.0} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {$slew ne "" && $slew > 76.0} {
          lappend detours $net
          break
        }
      }
    }
  }
  return $detours
}

# Repair
# Only failing ends are repaired, and the router then takes up the nets whose pins were changed or moved.
# Hold is judged and repaired under the fast corner's own derates, as in the earlier stages.
# Margins: setup is repaired to 15 ps and hold to 8 ps here. The flow's own reading of setup has come out
# 6 ps worse to 5 ps better than sign-off's on the same layout, and hold within 1 ps (run records closure-1,
# closure-3 and closure-8), and the release's targets are +13.3 ps and +7.7 ps at sign-off.
# Slews keep 5% in hand for the new wires. Clock drivers with a pin over 43 ps at SS are sized up, in place,
# which holds the release's 45 ps clock pin target on the routed wires; the tree stage sizes to its estimate,
# which came out up to 12 ps under the routed slew where a route detours (run record closure-8). Only a net
# over 49 ps whose driver is already the largest would get a repeater, and then on a leaf net alone.
# Trunk nets get no repeaters here: the tree stage builds the trunk, and a repeater added after it is balanced
# delays every register below it (run records signoff-9 and closure-6). The design is extracted again after
# each round and repaired again while anything fails, up to four rounds of repair; the result of the fourth is
# timed again, and the stage stops with an error if it still fails.
# In the first round, before the repair, scan flops that setup repair made larger go back to a smaller size
# where the routed wires leave them 25 ps of setup slack and their output nets stay under 60 ps of slew
# (flow/register_sizes.tcl); that saved 0.24 mW at the workload (run record closure-9). The buffers and
# inverters are stepped down in the route stage, before detailed routing.
source $flow_dir/register_sizes.tcl
set rerouted_last 0
for {set round 1} {$round <= 5} {incr round} {
  set setup_slack [expr {1e12 * [sta::worst_slack_cmd max]}]
  use_derates fast
  set hold_slack [expr {1e12 * [sta::worst_slack_cmd min]}]
  use_derates all
  set limits [sta::max_slew_violation_count]
  set clock_over [clock_nets_to_size $block 43.0]
  puts [format "Eco: round %d, setup %.1f ps, hold %.1f ps, %d slew violations, %d clock nets over 43 ps" \
          $round $setup_slack $hold_slack $limits $clock_over]
  if {$round > 1 && $setup_slack >= 0 && $hold_slack >= 0 && $limits == 0 && $clock_over == 0} {
    break
  }
  # The fifth reading times the fourth round's repairs and reroutes. Without it, a variant of run record
  # closure-12 carried six data pins over the transition limit from that round into the final database.
  # A fourth round's reroute can itself leave a detour over the slew limit, which only this reading sees. Such
  # nets alone are routed again, and the result is read once more.
  if {$round == 5 && $setup_slack >= 0 && $hold_slack >= 0 && $clock_over == 0 && !$rerouted_last} {
    set detours [detour_nets $block 1]
    if {[llength $detours] > 0} {
      puts "Eco: [llength $detours] nets with detours over the slew limit routed again"
      global_route -start_incremental
      foreach net $detours {
        odb::dbWire_destroy [$net getWire]
      }
      global_route -end_incremental
      detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
      write_db $results/6_eco.odb
      write_def $results/6_eco.def
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      write_spef $results/6_eco.spef
      read_spef $results/6_eco.spef
      read_sdc $flow_dir/../constraints/rre_layout.sdc
      set rerouted_last 1
      incr round -1
      continue
    }
  }
  if {$round == 5} {
    puts "Eco: still failing after four rounds of repair"
    exit 1
  }

  set before [net_pins $block]
  global_route -start_incremental
  lassign [size_clock_drivers $block 43.0 49.0 0] resized repeaters
  puts "Eco: $resized clock drivers resized, $repeaters repeaters"
  if {$round == 1} {
    lassign [downsize_registers 25.0 60.0] tried kept
    puts "Eco: $kept of $tried larger scan flops made smaller"
  }
  repair_design -slew_margin 5
  repair_timing -setup -setup_margin 15
  repair_hold 8 30
  detailed_placement
  set touched 0
  dict for {name pins} [net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  hold_clock_layers $block
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  puts "Eco: $touched nets rerouted"

  # Detours
  # A crowded incremental route once left a data net with 126 um of wire between pins 21 um apart, over its
  # slew limit. Nets with far more wire than their pins need are routed again on their own, which gave that
  # net its 22 um back. On a layout of run record repair-1 the fourth round's reroute left a net with 70.5 um
  # between pins 15.6 um apart at 95 ps of slew, so a net with more than twice its span plus 30 um is routed
  # again too when a load reads over 76 ps. Routing all 64 such nets again, slow or not, left the router 17
  # violations it could not clear. Clock nets keep their wires: their non-default rule and the macro clock taps make them
  # long by design, and routing 39 of them again left 273 router violations over the delay line.
  set detours [detour_nets $block 0]
  puts "Eco: [llength $detours] nets with detours routed again"
  if {[llength $detours] > 0} {
    global_route -start_incremental
    foreach net $detours {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  }

  # The database and DEF are written ahead of extraction, which drops the router's patches.
  write_db $results/6_eco.odb
  write_def $results/6_eco.def
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/6_eco.spef
  read_spef $results/6_eco.spef
  read_sdc $flow_dir/../constraints/rre_layout.sdc
}
report_stage eco
