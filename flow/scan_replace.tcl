# Scan flip-flop replacement

source $::env(FLOW_DIR)/scan_lib.tcl

# scan_replace fails on ASAP7, so each plain flip-flop is rebuilt as the SDFH of
# its drive and threshold voltage, keeping its name. Flip-flops with an
# asynchronous reset (TAP and reset synchronizer stages) and those on TCK stay out.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 721 "No scan_en net"
}

set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  if {[flop_clock_port $inst] ni $::scan_clock_ports} {
    incr kept
    continue
  }

  # Rebuild the flip-flop as a scan flip-flop
  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr replaced
}
utl::info FLW 722 "Replaced $replaced flip-flops with scan flip-flops, kept $kept plain flip-flops off the scan clocks"
