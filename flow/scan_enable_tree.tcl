# scan_en buffer tree by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_net ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[string match scan_en_port_buffer* [[$iterm getInst] getName]]} {
    set root_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$root_net eq ""} {
  error "scan_en has no port buffer"
}

# Tree that placement left
# Timing-driven placement buffers scan_en for the transition limit as it goes, and on the layout of run
# signoff-12 that left 3,978 buffers in chains up to 46 levels deep (run record closure-10). The buffers are taken out here, down to the scan flops and clock gates, and a tree is built by
# location in their place. Placement may use a clock inverter (CKINVDC) there as well.
set loads [list]
set old_cells [list]
set frontier [list [list $root_net 0]]
while {[llength $frontier] > 0} {
  set next [list]
  foreach entry $frontier {
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend old_cells $inst
        lappend next [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^(CK)?INV} $master]} {
        lappend old_cells $inst
        lappend next [list [[$inst findITerm Y] getNet] [expr {1 - $inversions}]]
      } elseif {[[$iterm getMTerm] getName] eq "SE" && !$inversions} {
        lappend loads $iterm
      } else {
        error "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] with $inversions inversions"
      }
    }
  }
  set frontier $next
}
foreach iterm $loads {
  $iterm disconnect
}
foreach inst $old_cells {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && $net ne $root_net} {
    odb::dbNet_destroy $net
  }
}

# Groups of pins by place
# Pins are binned on a square grid and each bin is cut into groups of at most the given size, in order along
# x + y. A bin that holds fewer than a quarter of that joins a neighbouring bin, if it has one.
proc place_groups {points bin_um size} {
  set bin [expr {int($bin_um * $::dbu)}]
  set bins [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" $point
  }
  set small [list]
  dict for {key members} $bins {
    if {[llength $members] < $size / 4} {
      lappend small $key
    }
  }
  foreach key $small {
    if {[dict size $bins] < 2} {
      break
    }
    set members [dict get $bins $key]
    dict unset bins $key
    lassign $key column row
    set nearest ""
    set best 1e9
    dict for {other other_members} $bins {
      lassign $other other_column other_row
      set distance [expr {abs($other_column - $column) + abs($other_row - $row)}]
      if {$distance < $best} {
        set best $distance
        set nearest $other
      }
    }
    if {$best > 1} {
      dict set bins $key $members
      continue
    }
    dict set bins $nearest [concat [dict get $bins $nearest] $members]
  }
  set groups [list]
  dict for {key members} $bins {
    set members [lsort -command {apply {{a b} {
      expr {([lindex $a 0] + [lindex $a 1]) - ([lindex $b 0] + [lindex $b 1])}
    }}} $members]
    set count [expr {([llength $members] + $size - 1) / $size}]
    set step [expr {([llength $members] + $count - 1) / $count}]
    for {set first 0} {$first < [llength $members]} {incr first $step} {
      lappend groups [lrange $members $first [expr {$first + $step - 1}]]
    }
  }
  return $groups
}

# Levels
# Each point is {x y iterm}. A leaf buffer drives up to 16 enable pins within 12 um. With a BUFx4f there the
# placed leaf nets read 74 ps on average at SS aged against the 80 ps limit, and the later stages buffered
# them again, so the leaves take a BUFx6f. The levels above take up to eight and then six buffers each over
# wider bins, until six or fewer are left for the port buffer.
set points [lmap iterm $loads {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  list [expr {int($x)}] [expr {int($y)}] $iterm
}]
set levels {
  {12 16 BUFx6f_ASAP7_75t_R}
  {40 8 BUFx8_ASAP7_75t_R}
  {80 6 BUFx12f_ASAP7_75t_R}
  {200 6 BUFx16f_ASAP7_75t_R}
}
set level 0
set buffers 0
set tree_cells [list]
set tree_nets [list]
foreach entry $levels {
  lassign $entry bin_um size master_name
  if {$level > 0 && [llength $points] <= 6} {
    break
  }
  set master [[ord::get_db] findMaster $master_name]
  set next [list]
  set index 0
  foreach group [place_groups $points $bin_um $size] {
    set xs [lmap point $group {lindex $point 0}]
    set ys [lmap point $group {lindex $point 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]
    set name "scan_en_tree_${level}_${index}"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm Y] connect $net
    foreach point $group {
      [lindex $point 2] connect $net
    }
    lappend next [list $x $y [$buffer findITerm A]]
    if {$level < 2} {
      lappend tree_cells $name
      lappend tree_nets "${name}_out"
    }
    incr index
    incr buffers
  }
  set points $next
  incr level
}

# Delay at the root
# The enable has a minimum input delay of 0 against the mean clock arrival, and the shift mode checks its hold
# at every enable pin at FF. Four levels reach the pins in about 60 ps at FF, while the latest registers are
# clocked some 70 ps after the mean, so three delay cells in series beside the port buffer hold the whole tree
# back by about 110 ps at FF, in place of hold buffers at the enable pins. The shift clock leaves setup 10 ns.
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set port_buffer [[lindex [lmap iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} {continue}
  set iterm
}] 0] getInst]
lassign [$port_buffer getLocation] root_x root_y
set feed $root_net
for {set index 0} {$index < 3} {incr index} {
  set cell [odb::dbInst_create $block $delay_master "scan_en_delay_$index"]
  $cell setLocation $root_x $root_y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $feed
  set feed [odb::dbNet_create $block "scan_en_delay_${index}_out"]
  [$cell findITerm Y] connect $feed
  set_dont_touch [get_cells scan_en_delay_$index]
}
foreach point $points {
  [lindex $point 2] connect $feed
}

# Setup repair in the tree stage took the tree apart into chains of smaller buffers in a trial where it gave
# its spare slack to area (run record closure-10), so the two lower levels are held until the tree stage's
# repairs are done. The upper levels span up to 200 um and are left to the transition repair.
set_dont_touch [get_cells $tree_cells]
set_dont_touch [get_nets $tree_nets]
puts "Scan: scan_en tree of $buffers buffers on $level levels to [llength $loads] enable pins,\
      [llength $old_cells] placement buffers taken out"
