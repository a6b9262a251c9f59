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
  set entry [list [$inst getName] $x $y]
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
proc order_chains {flops count} {
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set chains [list]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
    set order [lmap entry [concat $down $up] {lindex $entry 0}]

    # A synchroniser's first stage may not end a chain, because its capture is not repeatable. Database
    # names keep the backslash before each bracket.
    set index [expr {[llength $order] - 1}]
    while {$index >= 0 && [regexp {\.stage\\?\[0\\?\]} [lindex $order $index]]} {
      incr index -1
    }
    if {$index < 0} {
      error "chain $chain holds only synchroniser first stages"
    }
    set closing [lindex $order $index]
    set order [linsert [lreplace $order $index $index] end $closing]
    lappend chains $order
  }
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
