set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive. The masters differ in
# their pins, so swapMaster refuses them: each flop is rebuilt under its own
# name on the same nets. SI stays open until the chains are stitched after
# global placement. The reset synchronizers (DFFASRHQN) have no scan twin
# and stay as they are.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    lappend kept [$inst getName]
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 910 "no scan flop for [$inst getName] ($master_name)"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set untouchable [$inst isDoNotTouch]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$untouchable} { $scan_inst setDoNotTouch 1 }
  incr swapped
}

utl::info FLW 911 "Scan swap: $swapped flops now SDFH, [llength $kept] reset synchronizer flops left out: [join $kept { }]"
