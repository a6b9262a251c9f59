# Scan chains stitched again in the order of the clock tree, each with the flops it had

set block [ord::get_db_block]

# Driver of a net, through the buffers and inverters that repair put on it, which are collected
proc chain_source {net buffers_name} {
  upvar $buffers_name buffers
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      return [list port [lindex [$net getBTerms] 0]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      error "scan path through $master at [$inst getName]"
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  error "scan path without a source at [$net getName]"
}

# Clock nets from the root down to the given net, through buffers, inverters and clock gates
set ::clock_branches [dict create]
proc clock_branch {net} {
  set name [$net getName]
  if {[dict exists $::clock_branches $name]} {
    return [dict get $::clock_branches $name]
  }
  set branch [list $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set branch [concat [clock_branch [$input getNet]] $branch]
      }
    }
  }
  dict set ::clock_branches $name $branch
  return $branch
}

set chain_count 0
set leaf_groups 0
set chain_buffers [list]
while {[set output_port [$block findBTerm "scan_out\[$chain_count\]"]] ne "NULL"} {
  set input_port [$block findBTerm "scan_in\[$chain_count\]"]

  # Chain order as stitched after placement, traced from its output back to its input
  set order [list]
  lassign [chain_source [$output_port getNet] chain_buffers] kind object
  while {$kind eq "flop"} {
    set order [linsert $order 0 $object]
    lassign [chain_source [[$object findITerm SI] getNet] chain_buffers] kind object
  }
  if {$object ne $input_port} {
    error "scan_out\[$chain_count\] traces back to [$object getName]"
  }
  set order_as_stitched $order

  # The flops are put in the order of a walk down the clock tree, so that neighbours on the chain share as
  # much of the tree as they can. At each branch of the tree the subtrees follow their mean position in the
  # old order. The chain runs down one half of its strip and back up the other, and each half is walked on
  # its own, or a subtree that lies across both halves would sit at the far end of the chain.
  set half [expr {[llength $order] / 2}]
  set prefixes [list]
  set positions [dict create]
  set index 0
  foreach flop $order {
    set prefix [list [expr {$index < $half}]]
    set levels [list]
    foreach net [clock_branch [[$flop findITerm CLK] getNet]] {
      lappend prefix $net
      lappend levels $prefix
      dict lappend positions $prefix $index
    }
    lappend prefixes $levels
    incr index
  }
  set keyed [list]
  set index 0
  foreach flop $order levels $prefixes {
    set key ""
    foreach prefix $levels {
      set group [dict get $positions $prefix]
      append key [format "%08.2f " [expr {double([tcl::mathop::+ {*}$group]) / [llength $group]}]]
    }
    lappend keyed [list $flop "$key[format %08d $index]"]
    incr index
  }
  set order [lmap entry [lsort -index 1 $keyed] {lindex $entry 0}]

  # The first and last flops keep their places. They are on the scan ports' paths, and the tree stage has
  # hung them on the port leaves.
  set head [lindex $order_as_stitched 0]
  set tail [lindex $order_as_stitched end]
  set order [concat [list $head] [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $order $head] $tail] \
               [list $tail]]
  incr leaf_groups [llength [lsort -unique [lmap levels $prefixes {lindex $levels end}]]]

  # A synchroniser's first stage may not end a chain, because its capture is not repeatable.
  set index [expr {[llength $order] - 1}]
  while {$index >= 0 && [regexp {\.stage\\?\[0\\?\]} [[lindex $order $index] getName]]} {
    incr index -1
  }
  set order [linsert [lreplace $order $index $index] end [lindex $order $index]]

  # Stitching
  set previous [$input_port getNet]
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $output_port disconnect
  $output_port connect $previous
  incr chain_count
}

# Buffers and inverters that only served the old order, repeated for those in series
set removed 0
set pending [lsort -unique $chain_buffers]
set changed 1
while {$changed} {
  set changed 0
  set kept [list]
  foreach inst $pending {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1)} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set changed 1
  }
  set pending $kept
}
puts "Scan: $chain_count chains stitched again over $leaf_groups clock leaves, $removed buffers removed"
