# VT SWAP AFTER THE TIMING ECO
# The route of the whole block after the ECO moves every wire, so its setup
# differs from what the repair session read: on base-10 the session read
# +10.1 ps at SS and the routed result -12.4 ps. What is left is repaired
# here on the routed database's own extraction by Vt swaps alone: an SLVT
# cell has the LVT cell's outline and pins, so no wire moves and the
# extraction stays exact. The script stops if any cell was added, removed,
# moved or given another outline.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  utl::error FLW 970 "The database has no SLVT master."
}
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}

proc report_slack {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    utl::info FLW 971 [format "%s at %s: setup %.1f ps, hold %.1f ps." $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
report_slack "Before the Vt swaps"

set before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list {*}[$inst getLocation] [$master getWidth] [$master getHeight] [$master getName]]
}

# A master swap calls the global router's net callback, which crashes
# (signal 11 in GlobalRouter::addDirtyNet) unless the router holds the
# routes, so they are loaded as for an incremental route. No incremental
# route follows: the guides stay as they are, and no wire changes.
global_route -start_incremental
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_VT_MARGIN)
repair_timing_helper -setup -sequence vt_swap -max_iterations 2000

# SLEW AT THE LOADS
# The long-wire split of the repair session leaves a net whose driver is
# slow too, for repair_design to size, and the route can still take a load
# over the limit: on base-11 net19635 (BUFx3 place19636, two loads) read
# 318.3 ps in the session with 166.0 ps at its driver, and sign-off found
# 336.4 ps at _117357_/A. The driver of each load over the limit less
# ECO_VT_SLEW_MARGIN percent gets its SLVT twin, which has the same outline.
set slew_limit [expr {$::env(ECO_WIRE_SLEW) * (1.0 - $::env(ECO_VT_SLEW_MARGIN) / 100.0)}]
set slow_drivers {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -quiet -of_objects [sta::find_net [$net getName]] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
  }
  if {$worst <= $slew_limit} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set twin [regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL]
  if {$twin eq $master || [[ord::get_db] findMaster $twin] eq "NULL"} {
    utl::warn FLW 1026 [format "Net %s: %.1f ps at %s, driver %s has no SLVT twin." \
      [$net getName] $worst $worst_pin $master]
    continue
  }
  replace_cell [$inst getName] $twin
  lappend slow_drivers $net $worst_pin $worst
}
foreach {net pin was} $slow_drivers {
  utl::info FLW 1027 [format "Net %s: %s from %.1f to %.1f ps, driver to SLVT." \
    [$net getName] $pin $was [get_property [get_pins $pin] slew_max]]
}
utl::info FLW 1028 [format "%d drivers of loads over %.1f ps swapped to SLVT." \
  [expr {[llength $slow_drivers] / 3}] $slew_limit]
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# The swaps are applied to the routed database in a session of its own. In
# this session the resizer's swaps took the wires off four nets of the two
# cells swapped on base-10g (the global router's callbacks), which sign-off
# would read as unrouted; odb's swapMaster alone keeps every wire.
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 972 "The Vt swap added cell $name."
  }
  set master [$inst getMaster]
  lassign [dict get $before $name] x y w h was
  if {[list {*}[$inst getLocation] [$master getWidth] [$master getHeight]] ne [list $x $y $w $h]} {
    utl::error FLW 973 "The Vt swap moved or reshaped cell $name ($was to [$master getName])."
  }
  if {[$master getName] ne $was} { lappend swaps $name [$master getName] }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  utl::error FLW 974 "The Vt swap removed cells."
}
utl::info FLW 975 "[expr {[llength $swaps] / 2}] cells swapped to another Vt, none added, moved or reshaped."
report_slack "After the Vt swaps"
report_checks -path_delay max -corner slow -group_path_count 3 -fields {cap slew input_pins} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1

set stream [open $::env(RESULTS_DIR)/5_4_eco_vt_swaps.txt w]
foreach {name master} $swaps { puts $stream "$name $master" }
close $stream
set commands [join [list \
  "read_db $::env(RESULTS_DIR)/5_4_eco.odb" \
  "source $::env(FLOW_DIR)/eco_vt_apply.tcl" \
  "apply_vt_swaps $::env(RESULTS_DIR)/5_4_eco_vt_swaps.txt" \
  "write_db $::env(RESULTS_DIR)/5_4_eco_vt.odb"] \n]
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit << $commands >@ stdout 2>@ stderr
