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
if {[file exists $::env(RESULTS_DIR)/6_final.spef] && $stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set parasitics "extracted"
} else {
  # The tree step's own estimate of clock wires (cts_pre.tcl).
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# LATENCY AT CLOCK PINS
# Early and late arrival of the rising edge at each register's clock pin,
# with the SRAMs apart from the flops. Early and late differ by the 5% derate,
# so skew is taken between late arrivals.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set kind [expr {[[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock] ? "sram" : "flop"}]
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [list [get_property $clock name] $kind] \
      [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}

set report [open $::env(REPORTS_DIR)/${stage}_clocks_$corner.txt w]
puts $report "clock  sinks  kind  early_min  early_max  late_min  late_max  skew  ($corner, $parasitics, ps)"
dict for {key pins} $arrivals {
  lassign $key clock kind
  set early [lmap entry $pins { lindex $entry 0 }]
  set late [lmap entry $pins { lindex $entry 1 }]
  set skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
  puts $report [format "%-5s %6d  %-4s  %9.1f  %9.1f  %8.1f  %8.1f  %5.1f" $clock [llength $pins] $kind \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $skew]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/${stage}_clocks_$corner.txt]
