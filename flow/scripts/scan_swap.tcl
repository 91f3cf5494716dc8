source $::env(PLATFORM_TCL)
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)

# SCAN FLOP SWAP
# Each DFFHQN becomes the mux-D SDFH of the same drive and flavour. SDFH has
# other pins than DFFHQN, so the flop is rebuilt under its own name rather
# than swapped in place. SE joins scan_en here, and SI is stitched after
# global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findBTerm scan_en]
if { $scan_enable == "NULL" } {
  error "no scan_en port"
}
set enable_net [$scan_enable getNet]
if { $enable_net == "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if { [string match DFFH* [[$inst getMaster] getName]] } {
    incr left
  }
}
puts "scan swap: $swapped flops, $left plain flops left"
if { $left } {
  error "$left flops have no scan twin"
}

write_db $::env(RESULTS_DIR)/2_scan.odb
