# TIMING REPAIR
# The flow's own repair after global routing (SKIP_INCREMENTAL_REPAIR) is
# done here instead, with the setup repair bounded as after the tree.
source $::env(FLOW_DIR)/setup.tcl

set lifted [lift_clock_rules]
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing_helper -setup -max_iterations 300
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
# Hold is not repaired here. With global-route parasitics the repair in run
# base-4 took about 3 s an iteration and was still gaining 3 ps of TNS an
# iteration after 800 iterations (-max_iterations does not bound it), and
# its worst endpoint (a spare flop's scan input) never moved. Hold repaired
# after the tree stands, and what is left is repaired on the routed
# database with extracted parasitics (eco_timing.tcl).
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
restore_clock_rules $lifted

# The tree is not balanced again here. On run base-8 the balancing at this
# point read the clock 80 to 100 ps later than the tree's estimate, its
# incremental routes alone moved the latest sink by -46 and +25 ps, and its
# leaf passes added 1,441 pads while the spread grew (runs/clock_tree.rst).

estimate_parasitics -global_routing
foreach corner {slow fast} {
  utl::info FLW 940 [format "After repair at %s: setup %.1f ps, hold %.1f ps." $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
