# Power grid: M1 and M2 rails, M5 straps over rows and macros, M8 and M9 mesh for the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails reach an M5 strap of their net every 5.4 um, and the M5 straps reach the M8 mesh every 5.4 um,
# which keeps the drop along the thin rails small. M6 and M7 carry only the vias of the stack.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 1.9 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Five rows of cuts keep the M6 and M7 pads of each stack under the 0.64 um maximum width of M6, where the
# whole M5 by M8 crossing (0.8 um tall) would not.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Delay-line macros
# A slice is 8.36 um wide, so the core straps cross its supply bars only once or twice per net, and its whole
# current climbed a single M5 strap. Straps of their own at 2.16 um reach every bar four times per net, each
# with a stack to every M8 strap above. These stacks lie under the M8 straps, where the core stacks already
# break the M6 tracks every 5.4 um. The halo is zero in y because the slices stack 0.08 um apart, and a
# neighbour's halo would cut the straps short of the end bars.
define_pdn_grid -name delay_line -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2.0 0.0 2.0 0.0}
add_pdn_stripe -grid delay_line -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.6
add_pdn_connect -grid delay_line -layers {M4 M5}
add_pdn_connect -grid delay_line -layers {M5 M8} -cut_pitch 0.078 -max_rows 5

# Engine banks
# The 256x128 macros are wide enough for three core straps of each net across their M4 bars.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Wider VSS straps on M8
# The M8 straps carry the supply current east and west to the bump columns, which stand 50 um apart per rail.
# The assumed bump map puts the westmost VSS column 30 um in from the west core edge, where the ingress port
# registers and the west port leaves draw the most current, and the VSS drop there set the block's worst
# figure (1.716% in run signoff-11). Each VSS strap is widened after the grid is built, from 0.8 um to 1.6 um
# like the M9 straps, leaving 1.1 um to the next VDD strap (wide M8 needs 1.0 um). The via stacks of the
# 0.8 um straps stay as they are, so that the M6 and M7 tracks and the placement do not change. VDD, whose
# bump columns stand at the west edge, keeps 0.8 um (run record closure-9).
set block [ord::get_db_block]
set grow [expr {round(0.8 * [$block getDbUnitsPerMicron])}]
set widened 0
foreach swire [[$block findNet VSS] getSWires] {
  set straps [list]
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
      lappend straps $box
    }
  }
  foreach box $straps {
    set layer [$box getTechLayer]
    set type [$box getWireShapeType]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] + $grow}]]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $layer {*}$corners $type
    incr widened
  }
}
puts "Grid: $widened VSS straps on M8 widened to 1.6 um"
