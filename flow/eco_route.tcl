# ROUTE OF THE TIMING ECO
# Every signal wire is removed and the whole block is routed again from its
# guides: those of the nets that the ECO touched come from its incremental
# global route, all others from the flow's global route. A route of the
# touched nets alone, with every other net held (flow/held_route.tcl), did
# not serve here: on base-10 its 553 nets lay all over the die, the router
# left 41 violations against held wires, and the check after it named 290
# markers on the ECO's nets (247 corner spacing misses against held wires,
# which the router does not see, and 33 shorts at the pins of new cells
# under held wires), far more than passes of flow/route_repair.tcl could
# clear. A plain route over the routed database stopped at a pin without
# access point (DRT-1231) in a trial of the B1 ECO.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
set block [ord::get_db_block]
source $::env(FLOW_DIR)/drt_pre.tcl

set removed 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
  if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  utl::error FLW 962 "[llength $unguided] nets have no guides: [join [lrange $unguided 0 9] {, }]."
}
utl::info FLW 961 "Wires of $removed nets removed; every net with two pins or more has guides."

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -droute_end_iter 64]
append_env_var route_args OR_SEED -or_seed 1
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 953 "The timing ECO left unrouted nets."
}
set left [drt::detailed_route_num_drvs]
if {$left != 0} {
  utl::error FLW 963 "The route of the timing ECO left $left violations."
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
