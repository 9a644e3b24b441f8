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

# CLOCK BALANCE
# The tree was balanced on its own wire estimate. Global-route parasitics
# see the layers and detours of the clock wires: on run base-7 they followed
# the routed arrivals to 7 ps (one standard deviation), against 10 ps for
# the tree's estimate, so the tree is balanced again here. The trunk rule
# must stay on for the estimate (without it the trunks read 80 ps slower),
# and is lifted only around each incremental route. Balancing comes after
# the repairs, because repair_design stopped with EST-0104 (inconsistent
# parasitics) after the balancing's incremental routes.
set ::clock_pad_tolerance 6.0
source $::env(FLOW_DIR)/clock_balance.tcl
set pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set before_edit {set ::balance_lifted [lift_clock_rules]; global_route -start_incremental}
set after_edit {detailed_placement; global_route -end_incremental; restore_clock_rules $::balance_lifted; estimate_parasitics -global_routing}
balance_clock clk clk $pad_master grt $before_edit $after_edit
balance_clock pclk pclk $pad_master grt $before_edit $after_edit

estimate_parasitics -global_routing
foreach corner {slow fast} {
  utl::info FLW 940 [format "After repair at %s: setup %.1f ps, hold %.1f ps." $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
