source $::env(SCRIPTS_DIR)/load.tcl

# SLVT MASTERS
# The database was made at floorplan, when only LVT and RVT were read, so it
# holds no SLVT master, and no repair after it has used SLVT: on base-10 the
# setup repair here swapped no cell ("0 VT"), and report_equiv_cells listed
# LVT and RVT only. A LEF read into the loaded session did not help, since
# the resizer had already grouped the equivalent cells. So a session of its
# own adds the SLVT LEF to a copy of the routed database, which the repair
# session then loads.
set slvt_lef [lsearch -inline -all $::env(ADDITIONAL_LEFS) *_SL_1x_*.lef]
if {[llength $slvt_lef] != 1} {
  utl::error FLW 964 "Expected one SLVT LEF among the additional LEFs, found [llength $slvt_lef]."
}
set commands [join [list \
  "read_db $::env(RESULTS_DIR)/5_3_fillcell.odb" \
  "if {\[\[ord::get_db\] findMaster INVx1_ASAP7_75t_SL\] eq \"NULL\"} { read_lef -library $slvt_lef }" \
  "write_db $::env(RESULTS_DIR)/5_4_eco_input.odb"] \n]
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit << $commands >@ stdout 2>@ stderr
load_design 5_4_eco_input.odb 5_route.sdc
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  utl::error FLW 967 "The repair session has no SLVT master."
}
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

# CLOCK LEAVES
# repair_design leaves clock nets alone. A leaf buffer whose sinks see more
# than ECO_CLOCK_SLEW at SS takes the next larger buffer of its family. Sign-off
# judges clock slew at TT (60 ps); on base-10 two flops of one gate-2 leaf, a
# BUFx8 driving 7 flops over 65.7 um and a balancing load, were at 61.2 ps.
# This step runs ahead of the hold and setup repair, which then see the earlier
# arrival at those sinks.
proc upsize_clock_leaves {limit} {
  set block [ord::get_db_block]
  set larger {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set resized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(\w+)$} $master -> kind vt]} continue
    set out [$inst findITerm Y]
    set net [$out getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    # Leaves only: a net that clocks registers. Balancing pads and trunk
    # buffers keep their sizes, which the tree's balance rests on.
    set worst 0.0
    set leaf 0
    foreach pin [get_pins -of_objects [sta::find_net [$net getName]] -filter "direction == input"] {
      set sink [[sta::sta_to_db_pin $pin] getInst]
      if {[regexp {^(SDF|DFF)} [[$sink getMaster] getName]]} { set leaf 1 }
      set slew [get_property $pin slew_max]
      if {$slew > $worst} { set worst $slew }
    }
    if {!$leaf || $worst <= $limit} continue
    set at [lsearch -exact $larger $kind]
    if {$at < 0 || $at == [llength $larger] - 1} {
      utl::warn FLW 955 [format "Clock buffer %s (%s) drives %.1f ps at SS and has no larger size." [$inst getName] $master $worst]
      continue
    }
    set bigger [lindex $larger [expr {$at + 1}]]_ASAP7_75t_$vt
    replace_cell [$inst getName] $bigger
    utl::info FLW 956 [format "Clock buffer %s: %s to %s, sink slew %.1f ps at SS." [$inst getName] $master $bigger $worst]
    incr resized
  }
  utl::info FLW 957 "$resized clock buffers upsized."
}
upsize_clock_leaves $::env(ECO_CLOCK_SLEW)

repair_design_helper

# LONG WIRES
# repair_design sizes a driver by the slew at its own pin, and leaves a net
# whose slew grows along its wire: on base-10 a BUFx5 (place17258) drove four
# loads about 120 um to its west with 50 ps at its pin and 421 ps at the loads
# (sign-off limit 320 ps at SS), and stayed so after the ECO of base-10e. Each
# signal net that still has a load over the limit less the slew margin gets a
# buffer halfway between its driver and the loads' centre, which drives all
# the loads; half the wire is a quarter of its RC delay.
proc split_long_wires {limit} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]]} continue
    set loads {}
    set worst 0.0
    set stanet [sta::find_net [$net getName]]
    foreach pin [get_pins -quiet -of_objects $stanet -filter "direction == input"] {
      lappend loads [sta::sta_to_db_pin $pin]
      set slew [get_property $pin slew_max]
      if {$slew > $worst} { set worst $slew }
    }
    if {$worst <= $limit || ![llength $loads]} continue
    # Only wires whose slew grows along them: the growth, taken as
    # sqrt(load^2 - driver^2), is at least half the loads' slew, so the driver
    # pin is under 0.87 of it. Elsewhere the driver is what is slow, and
    # repair_design sizes it. Nets with more than eight loads were left out at
    # first, and sign-off of base-10g found 8 pins over the limit on one of
    # them (net16026, 15 loads, 338 ps). A driver at half the loads' slew was
    # the bound next, and on base-11 it left net19635 (318.3 ps in the
    # session, 166.0 ps at its BUFx3) to reach 336.4 ps at sign-off.
    set drive 0.0
    foreach pin [get_pins -quiet -of_objects $stanet -filter "direction == output"] {
      set drive [expr {max($drive, [get_property $pin slew_max])}]
    }
    if {$drive > $worst * sqrt(3.0) / 2.0} {
      utl::info FLW 968 [format "Net %s: %d loads up to %.1f ps, %.1f ps at the driver; not split." \
        [$net getName] [llength $loads] $worst $drive]
      continue
    }
    lassign [$driver getAvgXY] - dx dy
    set sx 0; set sy 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] - x y
      set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
    }
    set n [llength $loads]
    set x [expr {($dx + $sx / $n) / 2.0 / [$block getDefUnits]}]
    set y [expr {($dy + $sy / $n) / 2.0 / [$block getDefUnits]}]
    set name [$net getName]
    insert_buffer -net $stanet -buffer_cell BUFx6f_ASAP7_75t_L -location [list $x $y] \
      -buffer_name eco_wire_$count -net_name eco_wire_net_$count
    utl::info FLW 965 [format "Net %s: %d loads up to %.1f ps of slew; buffer eco_wire_%d at (%.1f, %.1f) um." \
      $name $n $worst $count $x $y]
    incr count
  }
  utl::info FLW 966 "$count long wires split."
}
split_long_wires [expr {$::env(ECO_WIRE_SLEW) * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]

# Hold repair is bounded by its buffer count. With extracted parasitics it
# stopped gaining after about 1,800 iterations in a trial on base-4 and then
# went on inserting buffers without end, at an endpoint between two spare
# flops whose clocks are 133 ps apart. What is left is reported below.
if {[catch {repair_timing_helper -hold -max_buffer_percent 4} message]} {
  utl::warn FLW 952 "Hold repair stopped: $message"
}
# Every wire is routed again after the ECO (flow/eco_route.tcl), so setup
# is repaired to 10 ps above the target. Only moves that keep each net's pins
# are used: sizing and Vt swaps. The extraction read above gives every net
# its routed wire from driver to each load pin, and a move that changes the
# pins of a net leaves it with a wire that no longer reaches them. On base-10
# a pin swap moved net13538 (78 um, from place13539) from _175207_/C to B,
# and the session timed that load with no wire (48.9 ps less) and the path as
# met at +14.6 ps; routed again, it was at -49.0 ps, as before the ECO.
# Buffering, cloning and buffer removal make or merge nets, which the session
# would time from wire load models with no wire (EST-0027).
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set ::env(SETUP_SLACK_MARGIN) 10
repair_timing_helper -setup -max_iterations 2000 \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
report_slack "After repair, in the session"
report_checks -path_delay max -corner slow -group_path_count 3 -fields {cap slew input_pins} -digits 1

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

# The database goes to the route (flow/eco_route.tcl) with the touched nets'
# new guides and every other net's guides from the flow's global route.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
set stream [open $::env(RESULTS_DIR)/5_4_eco_nets.txt w]
foreach name [dict keys $touched] { puts $stream $name }
close $stream
