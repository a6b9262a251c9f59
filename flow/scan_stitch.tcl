# Scan chains by location: 31 chains on core_clk and one on reg_clk, each from scan_in[i] to scan_out[i]

set block [ord::get_db_block]
set core_chains 31

# Clock port behind a flop's clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# A net on the given output pin, made if the pin drives nothing yet
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Flops by clock
set core_flops [list]
set register_flops [list]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  # A flop whose clock pin is on the clock port's own net is ungated. Placement has put no buffer on it yet.
  set ungated [expr {[llength [[[$inst findITerm CLK] getNet] getBTerms]] > 0}]
  set entry [list [$inst getName] $x $y $ungated]
  switch -- [clock_port [$inst findITerm CLK]] {
    clk { lappend core_flops $entry }
    reg_clk { lappend register_flops $entry }
    default { error "[$inst getName] is clocked by neither clk nor reg_clk" }
  }
}
puts "Scan: [llength $core_flops] flops on core_clk, [llength $register_flops] on reg_clk"

# Chain order
# Each chain takes a vertical strip of the die, runs down its west half and back up its east half, so that
# both ends lie near the scan pins on the north edge.
#
# Chain ends
# The scan ports carry budgets in the functional mode, so the first and the last flop of a chain are port
# registers, which must be clocked within the port window of the mean arrival. The tree stage hangs ungated
# port registers on port leaves of their own, while a gated one follows its clock gate. Each chain therefore
# begins with the first ungated flop of its order and ends with the last one, which keeps the ends near the
# north end of the strip. A strip with fewer than two ungated flops, such as one across the engines' entry
# registers, which are all gated, takes the missing ends from the ungated flops nearest its north corners
# that no chain ends on, out of the strips beside it, and gives each of those strips a flop back, so that the
# chains stay balanced. A synchroniser's first stage may end no chain, because its capture is not repeatable,
# and it opens none either. Database names keep the backslash before each bracket.
proc end_eligible {entry} {
  return [expr {[lindex $entry 3] && ![regexp {\.stage\\?\[0\\?\]} [lindex $entry 0]]}]
}

proc order_chains {flops count} {
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set orders [list]
  set corners [list]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
    set xs [lmap entry $strip {lindex $entry 1}]
    set top [tcl::mathfunc::max {*}[lmap entry $strip {lindex $entry 2}]]
    lappend orders [concat $down $up]
    lappend corners [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $top]
  }

  # Ends inside each strip
  set heads [lrepeat $count ""]
  set tails [lrepeat $count ""]
  set taken [dict create]
  for {set chain 0} {$chain < $count} {incr chain} {
    set eligible [lmap entry [lindex $orders $chain] {
      if {[end_eligible $entry]} { set entry } else { continue }
    }]
    if {[llength $eligible] >= 2} {
      lset heads $chain [lindex $eligible 0]
      lset tails $chain [lindex $eligible end]
      dict set taken [lindex $eligible 0 0] 1
      dict set taken [lindex $eligible end 0] 1
    }
  }

  # Ends borrowed for strips without two ungated flops
  # A borrowed end leaves its own strip one flop short, so the borrowing chain gives that strip its flop
  # nearest the borrowed one in return, and every chain keeps its length (the chains stay balanced).
  set home [dict create]
  for {set chain 0} {$chain < $count} {incr chain} {
    foreach entry [lindex $orders $chain] {
      dict set home [lindex $entry 0] $chain
    }
  }
  set borrowed 0
  set returned 0
  for {set chain 0} {$chain < $count} {incr chain} {
    if {[lindex $heads $chain] ne ""} {
      continue
    }
    lassign [lindex $corners $chain] west east top
    foreach end {head tail} corner_x [list $west $east] {
      set best ""
      set best_distance 0
      foreach entry $flops {
        if {![end_eligible $entry] || [dict exists $taken [lindex $entry 0]]} {
          continue
        }
        set distance [expr {abs([lindex $entry 1] - $corner_x) + abs([lindex $entry 2] - $top)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $entry
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error "no ungated flop is left to end chain $chain"
      }
      dict set taken [lindex $best 0] 1
      lset ${end}s $chain $best
      incr borrowed

      set home_chain [dict get $home [lindex $best 0]]
      if {$home_chain != $chain} {
        set own [lindex $orders $chain]
        set give -1
        set give_distance 0
        set index 0
        foreach entry $own {
          if {![dict exists $taken [lindex $entry 0]]} {
            set distance [expr {abs([lindex $entry 1] - [lindex $best 1]) + abs([lindex $entry 2] - [lindex $best 2])}]
            if {$give < 0 || $distance < $give_distance} {
              set give $index
              set give_distance $distance
            }
          }
          incr index
        }
        if {$give < 0} {
          error "chain $chain has no flop to give chain $home_chain for its end"
        }
        set given [lindex $own $give]
        lset orders $chain [lreplace $own $give $give]
        set other [lindex $orders $home_chain]
        set place [lsearch -exact -index 0 $other [lindex $best 0]]
        lset orders $home_chain [linsert $other $place $given]
        dict set home [lindex $given 0] $home_chain
        incr returned
      }
    }
  }

  # Each chain in its order, its ends taken out and put first and last
  set chains [list]
  for {set chain 0} {$chain < $count} {incr chain} {
    set head [lindex $heads $chain]
    set tail [lindex $tails $chain]
    set order [list]
    foreach entry [lindex $orders $chain] {
      if {![dict exists $taken [lindex $entry 0]]} {
        lappend order [lindex $entry 0]
      }
    }
    lappend chains [concat [list [lindex $head 0]] $order [list [lindex $tail 0]]]
  }
  puts "Scan: every chain begins and ends on an ungated flop, $borrowed ends taken from other strips,\
    $returned flops given back"
  return $chains
}
set chains [concat [order_chains $core_flops $core_chains] [order_chains $register_flops 1]]

# Stitching
# The RTL ties every scan output low, so each tie cell is removed once its port is taken over by a chain.
set chain_index 0
foreach order $chains {
  set input_port [$block findBTerm "scan_in\[$chain_index\]"]
  set output_port [$block findBTerm "scan_out\[$chain_index\]"]
  set previous [$input_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    $input_port connect $previous
  }
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  set tie_net [$output_port getNet]
  $output_port disconnect
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  $output_port connect $previous
  incr chain_index
}
puts "Scan: $chain_index chains stitched, [llength [lindex $chains 0]] flops in chain 0"
