# Applies the Vt swaps listed by flow/eco_vt.tcl (one "cell master" a line)
# to the loaded routed database with odb alone, and stops if a swap would
# change a cell's outline or if any net with two pins or more has no wire.
proc apply_vt_swaps {list_file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set stream [open $list_file]
  set count 0
  while {[gets $stream line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      utl::error FLW 976 "Vt swap: no cell $name or master $master_name."
    }
    set old [$inst getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
      utl::error FLW 977 "Vt swap: $master_name has another outline than [$old getName]."
    }
    $inst swapMaster $master
    incr count
  }
  close $stream
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }
  if {$unrouted} {
    utl::error FLW 978 "$unrouted nets have no wire after the Vt swaps."
  }
  utl::info FLW 979 "$count Vt swaps applied; every net with two pins or more keeps its wire."
}
