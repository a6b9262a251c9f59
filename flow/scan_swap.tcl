# Scan flops: every DFFHQN becomes the SDFH of the same drive, its scan enable on scan_en

set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net in the netlist"
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_L$} $name -> drive]} {
    continue
  }
  # The scan twin has two more pins, so the flop is rebuilt under its own name rather than swapped.
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  set inst_name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set plain [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain] > 0} {
  error "flops without a scan twin: [lrange $plain 0 9]"
}
puts "Scan: $swapped flops swapped to SDFH"

# The new flops need their supply pins joined.
global_connect
