# One corner a session, so that every arrival below is that corner's.
set corner $::env(REPORT_CORNER)
set stage $::env(REPORT_STAGE)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/$stage.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# CLOCK PATH OF EACH SINK
# Each register's clock pin is traced back through the tree cells to the
# port, and written with its late arrival, the cells on the way, the clock
# gate if any and the leaf net's wire length.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}

set out [open $::env(CLOCK_SINKS_FILE) w]
puts $out "pin\tclock\tkind\tlate_ps\tslew_ps\tx_um\ty_um\tdepth\tgate\tleaf\tleaf_fanout\tleaf_span_um\tpath"
proc write_sink {out pin} {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} return
  set clock [get_property [lindex $clocks 0] name]
  set name [get_full_name $pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "flop"}]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [$inst getLocation] x y
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} return
  set leaf_net $net
  set path {}
  set gate "-"
  set guard 0
  while {$net ne "NULL" && [incr guard] < 64} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    lappend path "[$cell getName]:$master"
    if {[string match ICG* $master]} { set gate [$cell getName] }
    set input "NULL"
    foreach candidate [$cell getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" && [[$candidate getNet] getSigType] eq "CLOCK"} {
        set input $candidate
      }
    }
    if {$input eq "NULL"} {
      foreach candidate [$cell getITerms] {
        if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} { set input $candidate }
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  set slew [get_property $pin slew_max_rise]
  puts $out [format "%s\t%s\t%s\t%.1f\t%.1f\t%.2f\t%.2f\t%d\t%s\t%s\t%d\t%.1f\t%s" $name $clock $kind \
    $arrival $slew [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [llength $path] $gate [lindex [split [lindex $path 0] :] 0] [llength [$leaf_net getITerms]] \
    [net_span $leaf_net] [join $path ,]]
}

foreach pin [all_registers -clock_pins] {
  if {[catch {write_sink $out $pin} message]} {
    utl::warn FLW 950 "[get_full_name $pin]: $message"
  }
}
close $out
