source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# EXTRACTED PARASITICS
# Each corner reads the extraction on its own, as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

proc report_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    utl::info FLW 950 [format "%s at %s: setup %.1f ps, hold %.1f ps." $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
report_slack "Routed, before the ECO"

# CELLS AND PLACES BEFORE
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# Slew and capacitance first (630 slew misses in run base-4, which had no
# ECO), then hold, because its buffers can cost setup. All of it uses LVT
# only, so the routed SLVT share stays as the repair after the tree left it.
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper -hold
repair_timing_helper -setup -max_iterations 100
detailed_placement

# Every net of a new, moved or resized cell loses its wires and is routed
# again from its updated guide.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 951 "ECO touched [dict size $touched] nets."
global_route -end_incremental

# ROUTING
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# EXTRACTED PARASITICS AFTER
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}
report_slack "After the ECO"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
