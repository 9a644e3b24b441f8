# TIMING OF THE B1 IN_READY PATH
# The in_ready register and its beat-counter compare sit in the crowded region
# at the pin edge. This reports, for one corner a session, the paths of the
# routed B1 through in_ready_q: out to the in_ready port (360 ps of the
# period are the outside's, as the functional SDC states) and into its D pin.
# Parasitics are the SPEF that make b1-views extracted for the corner, and
# the constraints the functional SDC with propagated clocks.
set corner $::env(REPORT_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set spef $::env(VIEWS_DIR)/ulva_fec_$corner.spef
if {![file exists $spef]} {
  utl::error FLW 990 "No SPEF for corner $corner at $spef: run make b1-views first."
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

set register [get_cells -quiet {u_writer.in_ready_q*}]
if {[llength $register] != 1} {
  utl::error FLW 991 "Expected one in_ready_q register, found [llength $register]."
}
set name [get_full_name $register]
puts "in_ready register: $name ([get_property $register ref_name]), corner $corner"

proc slack_line {label paths} {
  if {![llength $paths]} {
    utl::error FLW 992 "No path for: $label"
  }
  set path [lindex $paths 0]
  puts [format "%-44s %8.1f ps  from %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}

slack_line "in_ready_q to in_ready, setup" [find_timing_paths -from $register -to [get_ports in_ready] -path_delay max]
slack_line "in_ready_q to in_ready, hold" [find_timing_paths -from $register -to [get_ports in_ready] -path_delay min]
slack_line "worst to in_ready, setup" [find_timing_paths -to [get_ports in_ready] -path_delay max]
slack_line "worst to in_ready, hold" [find_timing_paths -to [get_ports in_ready] -path_delay min]
set counter [get_cells -quiet {u_writer.head_remaining*}]
if {![llength $counter]} {
  utl::error FLW 993 "No beat counter registers u_writer.head_remaining."
}
slack_line "beat counter to in_ready_q, setup" [find_timing_paths -from $counter -to $register -path_delay max]
slack_line "beat counter to in_ready_q, hold" [find_timing_paths -from $counter -to $register -path_delay min]
slack_line "worst into in_ready_q, setup" [find_timing_paths -to $register -path_delay max]
slack_line "worst into in_ready_q, hold" [find_timing_paths -to $register -path_delay min]
report_checks -to [get_ports in_ready] -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_checks -to $register -path_delay max -format full_clock_expanded -fields {slew cap fanout}
