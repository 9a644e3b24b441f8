# HOLD REPAIR AFTER THE TIMING ECO
# The ECO's route moves every wire, so hold moves too: on base-13 the repair
# session left +5.0 ps at FF on the first route's extraction, and the routed
# result was -1.9 ps on one scan hop. The Vt swaps of flow/eco_vt.tcl repair
# setup only. Here every endpoint whose hold slack at either corner is under
# ECO_HOLD_MARGIN ps, on the routed database's own extraction, is repaired by
# swapping cells of its worst hold path to their RVT twins. An RVT cell is
# slower than its LVT twin (BUFx2 at FF: 19.2 against 16.6 ps at the table's
# third point) and has the same outline and pins, so no wire moves and the
# extraction stays exact. Cells with the most setup slack go first, and a swap
# that leaves less than ECO_HOLD_SETUP_GUARD ps of setup slack through the
# cell is undone. The stage stops with the endpoints if any hold slack under 0
# is left, or if the swaps cost setup below the lesser of the slack before and
# ECO_VT_MARGIN.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_vt.odb 5_route.sdc
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
# The Vt swaps of flow/eco_vt.tcl keep every wire, so the extraction of the
# ECO's routed database is that of its input.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}

set margin $::env(ECO_HOLD_MARGIN)
set guard $::env(ECO_HOLD_SETUP_GUARD)

proc worst {corner kind} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $kind]]
}
proc report_slack {label} {
  foreach corner {slow fast} {
    utl::info FLW 1029 [format "%s at %s: setup %.1f ps, hold %.1f ps." $label $corner \
      [worst $corner max] [worst $corner min]]
  }
}
report_slack "Before the hold swaps"
set setup_before [expr {min([worst slow max], [worst fast max])}]

set before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list {*}[$inst getLocation] [$master getWidth] [$master getHeight] [$master getName]]
}

# The hold paths under the margin at either corner, one per endpoint, worst
# first, each with the cells that can be swapped. A path object lives only
# until the next search, so its pins are read from it before any other query.
proc short_paths {margin} {
  set found {}
  foreach corner {fast slow} {
    set listed {}
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                    -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack] {
      set pins {}
      foreach point [lrange [get_property $path points] 1 end] {
        lappend pins [get_full_name [get_property $point pin]]
      }
      lappend listed [get_full_name [get_property $path endpoint]] $pins
    }
    foreach {endpoint pins} $listed {
      if {![dict exists $found $endpoint]} { dict set found $endpoint [swappable_cells $pins] }
    }
  }
  return $found
}

# The data cells of a path, after its launch pin, that can be swapped: each
# cell whose master is LVT and has an RVT twin with the same outline, as
# {cell output_pin twin setup_slack}.
proc swappable_cells {pins} {
  set db [ord::get_db]
  set cells {}
  foreach name $pins {
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "output"} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[$inst isDoNotTouch]} continue
    set master [$inst getMaster]
    if {[string match {*DFF*} [$master getName]] || [string match {*SDF*} [$master getName]]} continue
    set twin_name [regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_R]
    if {$twin_name eq [$master getName]} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} continue
    lappend cells [list [$inst getName] $name $twin_name [get_property $pin slack_max]]
  }
  # Most setup slack first: on a scan hop that is the hold buffers.
  return [lsort -real -decreasing -index 3 $cells]
}

# A master swap calls the global router's net callback, which crashes unless
# the router holds the routes (flow/eco_vt.tcl); no incremental route follows.
global_route -start_incremental
unset_dont_use [get_lib_cells *_ASAP7_75t_R]
set swaps {}
set undone 0
set rounds 0
while 1 {
  set short [short_paths $margin]
  if {![dict size $short] || [incr rounds] > 10} break
  set progress 0
  dict for {endpoint cells} $short {
    set end_pin [get_pins $endpoint]
    foreach cell $cells {
      if {[get_property $end_pin slack_min] >= $margin} break
      lassign $cell name out_pin twin_name
      if {[dict exists $swaps $name]} continue
      set was [[[$block findInst $name] getMaster] getName]
      set slack_was [get_property $end_pin slack_min]
      replace_cell $name $twin_name
      set setup [get_property [get_pins $out_pin] slack_max]
      if {$setup < $guard} {
        replace_cell $name $was
        incr undone
        utl::info FLW 1030 [format "%s: %s to %s undone, setup through it %.1f ps." $name $was $twin_name $setup]
        continue
      }
      dict set swaps $name $twin_name
      set progress 1
      utl::info FLW 1031 [format "%s: %s to %s, hold at %s from %.1f to %.1f ps, setup through it %.1f ps." \
        $name $was $twin_name $endpoint $slack_was [get_property $end_pin slack_min] $setup]
    }
  }
  if {!$progress} break
}
set_dont_use [get_lib_cells *_ASAP7_75t_R]

# Every cell keeps its place and outline.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 1032 "The hold swaps added cell $name."
  }
  set master [$inst getMaster]
  lassign [dict get $before $name] x y w h was
  if {[list {*}[$inst getLocation] [$master getWidth] [$master getHeight]] ne [list $x $y $w $h]} {
    utl::error FLW 1033 "The hold swaps moved or reshaped cell $name ($was to [$master getName])."
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  utl::error FLW 1033 "The hold swaps removed cells."
}
utl::info FLW 1034 "[dict size $swaps] cells swapped to RVT for hold, $undone swaps undone for setup, in $rounds rounds."
report_slack "After the hold swaps"
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_checks -path_delay min -corner slow -group_path_count 3 -digits 1

# STOPS
set left {}
dict for {endpoint cells} [short_paths 0.0] {
  lappend left [format "%s (%.1f ps)" $endpoint [get_property [get_pins $endpoint] slack_min]]
}
if {[llength $left]} {
  utl::error FLW 1035 "[llength $left] hold misses left after the swaps: [join [lrange $left 0 9] {, }]."
}
set setup_after [expr {min([worst slow max], [worst fast max])}]
if {$setup_after < min($setup_before, $::env(ECO_VT_MARGIN))} {
  utl::error FLW 1036 [format "The hold swaps took setup from %.1f to %.1f ps." $setup_before $setup_after]
}
set thin [dict size [short_paths $margin]]
if {$thin} {
  utl::warn FLW 1037 "$thin endpoints are met but under the $margin ps margin."
}

# The swaps are applied to the routed database with odb alone, in a session
# of its own, as in flow/eco_vt.tcl.
set stream [open $::env(RESULTS_DIR)/5_4_eco_hold_swaps.txt w]
dict for {name master} $swaps { puts $stream "$name $master" }
close $stream
set commands [join [list \
  "read_db $::env(RESULTS_DIR)/5_4_eco_vt.odb" \
  "source $::env(FLOW_DIR)/eco_vt_apply.tcl" \
  "apply_vt_swaps $::env(RESULTS_DIR)/5_4_eco_hold_swaps.txt" \
  "write_db $::env(RESULTS_DIR)/5_4_eco_hold.odb"] \n]
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit << $commands >@ stdout 2>@ stderr
