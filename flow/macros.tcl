# Macro placement: engine banks in the north and south bands, the delay line at the centre

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]

# Positions snap to sites in x and to M4 tracks in y, so that every macro pin lies on a track. Slices of the
# delay line stack at 28.080 um for the same reason.
proc snap {value step} {
  return [expr {$step * floor($value / $step + 1e-6)}]
}

# Widths are rounded up to whole sites, so that macros placed side by side stay on the site grid. Each
# macro's M4 obstruction covers its whole outline, so neighbours stand a site apart in x and two tracks
# apart in y, which keeps the obstructions beyond the M4 spacing and end-to-end rules.
set ram_width 16.794
set ram_height 84.0
set file_width 8.37
set file_height 28.0
set file_pitch 28.080

# A channel of 18 um leaves rows of 14 um inside the 2 um keep-outs, the least that gets taps, and room
# for the hold buffers that every macro input needs.
set channel 18.0
set bank_width [expr {3 * $ram_width + $channel}]
set delay_width [expr {3 * $file_width + 2 * $channel}]
set centre_gap 4.0
set logic_width [expr {($core_width - 2 * $bank_width - $delay_width - 2 * $centre_gap) / 2}]
if {$logic_width < 14.0} {
  error "core of $core_width um leaves $logic_width um of engine logic beside each bank"
}
puts [format "Macros: engine logic %.2f um wide beside each bank" $logic_width]

# Engine banks
# Each engine's metadata macro faces its own logic at the die edge, and its two interval macros face each
# other across the channel. Engines 0 and 1 take the north band, 2 and 3 the south band.
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {engine[^0-9]*([0-9]+)} [$inst getName] -> engine]} {
    error "macro [$inst getName] names no engine"
  }
  dict lappend banks $engine [$inst getName]
}
if {[dict size $banks] > 4} {
  error "the floorplan holds four engine banks, the design has [dict size $banks]"
}
foreach engine [lsort -integer [dict keys $banks]] {
  set names [lsort -dictionary [dict get $banks $engine]]
  if {[llength $names] != 3} {
    error "engine $engine has [llength $names] macros"
  }
  set metadata [lsearch -inline -nocase $names *meta*]
  if {$metadata eq ""} {
    set metadata [lindex $names end]
  }
  set intervals [lsearch -all -inline -exact -not $names $metadata]

  if {$engine < 2} {
    set y [snap [expr {$core_top - $ram_height}] 0.048]
  } else {
    set y [snap [expr {$core_bottom + 0.047}] 0.048]
  }
  if {$engine % 2 == 0} {
    set x [snap [expr {$core_left + $logic_width}] 0.054]
    set places [list \
      $metadata [list $x R0] \
      [lindex $intervals 0] [list [expr {$x + $ram_width}] MY] \
      [lindex $intervals 1] [list [expr {$x + 2 * $ram_width + $channel}] R0]]
  } else {
    set x [snap [expr {$core_right - $logic_width - $ram_width}] 0.054]
    set places [list \
      $metadata [list $x MY] \
      [lindex $intervals 0] [list [expr {$x - $ram_width}] R0] \
      [lindex $intervals 1] [list [expr {$x - 2 * $ram_width - $channel}] MY]]
  }
  foreach {name place} $places {
    lassign $place x orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  }
}

# Delay line
# Three columns of three slices with a channel after the first and after the second column. The west column
# faces east into the first channel, the others face west, so every pin edge looks into a channel and the
# outer edges, which face the banks across the narrow centre gaps, carry no pins.
set slices [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 9} {
  error "the delay line has [llength $slices] macros, the floorplan holds nine"
}
set delay_left [snap [expr {($core_left + $core_right - $delay_width) / 2}] 0.054]
set delay_bottom [snap [expr {($core_bottom + $core_top - 3 * $file_pitch) / 2}] 0.048]
set columns [list \
  [list $delay_left MY] \
  [list [expr {$delay_left + $file_width + $channel}] R0] \
  [list [expr {$delay_left + 2 * $file_width + 2 * $channel}] R0]]
foreach name $slices index {0 1 2 3 4 5 6 7 8} {
  lassign [lindex $columns [expr {$index / 3}]] x orientation
  set y [expr {$delay_bottom + $file_pitch * (2 - $index % 3)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
