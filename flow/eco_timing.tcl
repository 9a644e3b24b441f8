source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# EXTRACTED PARASITICS
# Each corner reads the extraction on its own, as sign-off does. The
# extraction runs in a session of its own, because extract_parasitics
# rewrites the wires of every routed net in its database. The detailed router
# then failed on nets that the ECO had not touched (run base-7).
proc extract_to_spef {odb spef} {
  set commands [join [list \
    "read_db $odb" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
    "write_spef $spef"] \n]
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) << $commands >@ stdout 2>@ stderr
}

extract_to_spef $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco_before.spef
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

# CELLS, PLACES AND PINS BEFORE
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort -integer [lmap iterm [$net getITerms] { $iterm getId }]]
}

# REPAIR
# Slew and capacitance first (630 slew misses in run base-4, which had no
# ECO), then hold, because its buffers can cost setup. Setup repair may swap
# critical cells to SLVT, as after the tree; the specification allows up to
# 28% of cells.
remove_fillers
set lifted [lift_clock_rules]
global_route -start_incremental
source $::env(FLOW_DIR)/port_clocks.tcl

# With extracted parasitics the setup repair can resize but not rebuffer
# (RSZ-0075), so long wires are buffered here, as slew misses against a
# margin under the limit. The worst path of base-4 ended on two wires with
# 235 and 270 ps of slew and 157 ps of wire delay; in a trial on base-4, 40%
# under the limit took setup from -53.7 to -14.3 ps before routing. On
# base-9, whose sign-off found 2 slew misses and 33 hold misses, 40% under
# the limit and 20 ps of hold margin touched 4,742 nets, and the route of
# those nets held 39 GB a tenth of the way into its first pass. The margins
# are 10% and 5 ps, so that the ECO stays small.
set ::env(SLEW_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) 5
repair_design_helper

# Hold repair is bounded by its buffer count. With extracted parasitics it
# stopped gaining after about 1,800 iterations in a trial on base-4 and then
# went on inserting buffers without end, at an endpoint between two spare
# flops whose clocks are 133 ps apart. What is left is reported below.
if {[catch {repair_timing_helper -hold -max_buffer_percent 4} message]} {
  utl::warn FLW 952 "Hold repair stopped: $message"
}
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing_helper -setup -max_iterations 300
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# LEGALISATION
# Unchanged cells are locked, so that only new and resized cells move and the
# wires around them stay valid. Unlocked, the placer moved 3,395 untouched
# cells in run base-7.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Every net of a new, moved or resized cell, and every net whose pins
# changed, loses its wires and is routed again from its updated guide.
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $pins_before $name] &&
      [dict get $pins_before $name] eq [lsort -integer [lmap iterm [$net getITerms] { $iterm getId }]])} continue
  dict set touched $name $net
}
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
foreach net $::port_clock_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 951 "ECO touched [dict size $touched] nets."
global_route -end_incremental
restore_clock_rules $lifted

# ROUTING
# Only the touched nets are routed, every other net is held as it is
# (flow/held_route.tcl). A plain detailed_route of the ECO on base-7 held
# 44 GB with 11,955 violations at 30% of its first pass and was stopped.
# Pin access is computed while every net is still a signal net, so that new
# and resized cells have access points; the router then uses them as they
# are, since its own pin access crashed on held nets in the B1 ECO.
source $::env(FLOW_DIR)/held_route.tcl

# GRID
# A database whose floorplan came before cb4b23c joins the M1 and M2 rails
# by a V1 cut at the least pitch all along (4.37 million cuts on base-9),
# which cost its detailed route about 12 GB. The grid is built again from
# flow/pdn_grid.tcl, which cuts every 0.54 um and is otherwise the same, and
# every supply pin is checked against it (flow/check_grid.tcl). Fewer cuts
# take metal away, but the new cuts need not sit where old ones were, so
# sign-off's routing check and DRC judge the result.
pdngen -ripup
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
source $::env(FLOW_DIR)/pdn_grid.tcl
pdngen
global_connect
source $::env(FLOW_DIR)/check_grid.tcl

pin_access
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -no_pin_access]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
held_route::route [dict values $touched] $::env(OBJECTS_DIR)/5_4_eco_routed.def $route_args
if {![design_is_routed]} {
  utl::error FLW 953 "The timing ECO left unrouted nets."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# EXTRACTED PARASITICS AFTER
extract_to_spef $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_4_eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}
report_slack "After the ECO"
