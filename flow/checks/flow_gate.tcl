# Flow gate on a routed layout: supplies, placement legality and constrained endpoints

set platform $::env(PLATFORM_DIR)
set out [open $::env(OUT_RESULTS) w]
suppress_message STA 1212

# Views at the slow corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach vt {LVT RVT SLVT} {
  foreach family {INVBUF SIMPLE AO OA} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz]]
    read_liberty [lindex $files 0]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_def $::env(DEF_FILE)

# Supplies
# The kit gives M8 and M9 no resistance, and the grid check stops without one.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net -error_file $::env(OUT_GRID_PREFIX)_$net.rpt} message]
  puts $out "grid $net [expr {$failed ? "fail" : "ok"}] [string map {"\n" " "} $message]"
}

# Placement legality, macros included
set failed [catch {check_placement -verbose} message]
puts $out "placement [expr {$failed ? "fail" : "ok"}] [string map {"\n" " "} $message]"

# Constraints as after the tree
puts "SDC read starts"
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
puts "SDC read ends"

# Unconstrained endpoints
# check_setup also lists the endpoints that only a set_max_delay bounds (the reset synchronisers), so each one
# is looked up again, and one with a timed path counts as constrained by its exception.
sta::redirect_file_begin $::env(OUT_SETUP)
check_setup -verbose -unconstrained_endpoints
sta::redirect_file_end
set listing [open $::env(OUT_SETUP)]
set in_list 0
foreach line [split [read $listing] "\n"] {
  if {[regexp {unconstrained endpoints} $line]} {
    set in_list 1
    continue
  }
  if {$in_list && [regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]] > 0} {
      puts $out "endpoint excepted $name"
    } else {
      puts $out "endpoint unconstrained $name"
    }
  } elseif {$in_list} {
    set in_list 0
  }
}
close $listing
puts $out "done"
close $out
