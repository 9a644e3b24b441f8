source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set cells 0
set flops 0
set slvt 0
set area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[$master isSequential]} { incr flops }
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set report [open $::env(REPORTS_DIR)/synth_cells.txt w]
foreach line [list \
  [format "cells %d" $cells] \
  [format "cell_area_um2 %.1f" $area] \
  [format "flops %d" $flops] \
  [format "slvt_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]] \
  [format "macro_area_um2 %.1f" $macro_area]] {
  puts $line
  puts $report $line
}
close $report
