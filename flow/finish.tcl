# Final stage: fillers, final database and DEF, netlist, parasitics and timing on extracted wires

source [file join [file dirname [info script]] corners.tcl]
set flow_dir [file dirname [file normalize [info script]]]

read_db $results/6_eco.odb
set ::clock_tree_built 1
read_sdc $flow_dir/../constraints/rre_layout.sdc
source $flow_dir/rc.tcl
source $flow_dir/stage_report.tcl

# Macro clock lead
# The tree stage aims every macro clock pin 40 ps at FF ahead of the mean core_clk register, on estimated
# wires, and the clock tree check holds it to 25 ps on the routed ones. On the layout of run signoff-13 the two
# pins of delay-line bank 1 came out 24.2 ps ahead, since no tree net near them arrives early enough (run record
# closure-11), and every farther tap moved the tree. Here, on the ECO stage's extracted wires, a macro clock
# buffer whose pin leads by less than 30 ps takes the SLVT cell of its size. That cell has the same footprint
# and pins, so not a wire changes, and it brought those pins 1.3 ps earlier (run record closure-12). Made in the
# ECO stage before its repairs, the swap moved those repairs and their reroutes enough to leave six data pins
# over the transition limit after its last round, so it is made here, on the ECO stage's final wires.
proc macro_clock_leads {block bar} {
  use_derates fast
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_register_clock == 1"] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  set mean [expr {$total / $count}]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set lead [expr {$mean - [get_property $pin arrival_min_rise]}]
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set buffer [$driver getInst]
        set master [[$buffer getMaster] getName]
        if {$lead < $bar && [regexp {^(BUF\w+)_ASAP7_75t_[LR]$} $master -> size]} {
          replace_cell [$buffer getName] ${size}_ASAP7_75t_SL
          puts [format "Final: %s/%s %.1f ps ahead of the mean register at FF, %s made %s" \
                  [$inst getName] [[$iterm getMTerm] getName] $lead $master ${size}_ASAP7_75t_SL]
          incr swapped
        }
      }
    }
  }
  use_derates all
  return $swapped
}
read_spef $results/6_eco.spef
puts "Final: [macro_clock_leads [ord::get_db_block] 30.0] macro clock buffers made SLVT"

# Fillers
# Each threshold flavour has its own fillers, which the placer matches to the implant of the gap. Decap
# cells are left out, because once placed after routing they can break spacing to the wires.
set fillers [list]
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
puts "Final: [check_antennas] antenna violations"

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $results/final.v

# Parasitics and timing
# The kit's extraction rules hold one model, which serves both corners.
source $flow_dir/extraction.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
# The port budgets name the register nearest the mean clock arrival, which the constraints pick when they are
# read; they are read again on these wires, as sign-off reads them after its parasitics. Read before any wire,
# the pick can lie a few ps off the mean on the routed tree (run record closure-9).
read_sdc $flow_dir/../constraints/rre_layout.sdc
report_stage final
source $flow_dir/clock_nets.tcl
report_trunk_levels [ord::get_db_block] $reports/final_trunk_levels.rpt

# Input port paths
# The ten worst setup paths from the inputs that carry a budget, with the hold buffers that each carries,
# because hold padding against the early clock of a port register once cost such a path its setup.
set budget_inputs [get_ports {in_valid in_data* in_byte_valid* in_header* hw_credit cq_ready reg_req reg_write
                              reg_addr* reg_wdata*}]
report_checks -from $budget_inputs -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 \
  > $reports/final_input_paths.rpt
set paths [open $reports/final_input_paths.rpt]
set text [read $paths]
close $paths
set summary [open $reports/final_input_summary.rpt w]
foreach path [lrange [regexp -all -inline -indices {Startpoint:} $text] 0 end] {
  set start [lindex $path 0]
  set end [string first "slack" $text $start]
  set body [string range $text $start [string first "\n" $text $end]]
  regexp {Startpoint: (\S+)} $body -> from
  regexp {Endpoint: (\S+)} $body -> to
  regexp {(-?[\d.]+)\s+slack} $body -> slack
  set holds [regexp -all {\mhold\d+/} $body]
  puts $summary [format "%8.1f ps  %2d hold buffers  %s -> %s" $slack $holds $from $to]
}
close $summary
puts "Final: input paths"
puts [exec cat $reports/final_input_summary.rpt]

