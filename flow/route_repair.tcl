# ROUTE REPAIR AFTER A HELD ROUTE
# The held route of an ECO (flow/held_route.tcl; the B1 ECO, the timing ECO)
# does not keep new wires to the corner spacing of held wires. Each pass
# checks the rules around the nets that the ECO has routed so far
# (REPAIR_STEP check) and routes again, with all others held, every net of
# the ECO that a marker names (REPAIR_STEP route). REPAIR_STEM names the
# reports of the passes. Each step
# runs in a session of its own: the router loads the design at its first
# command in a session and keeps it, so a route after the check in one
# session saw every net as routable. On base-10 it then worked over the
# whole die (27.8 GB at a fifth of its first pass, against 4 GB for the
# ECO's own route) and stopped on a pin without access point (DRT-1231) of a
# net far from the ECO.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(REPAIR_IN_DB)
set block [ord::get_db_block]
set pass $::env(REPAIR_PASS)
set step $::env(REPAIR_STEP)
set stem $::env(REPAIR_STEM)
if {$step ni {check route}} {
  utl::error FLW 1016 "REPAIR_STEP is $step, not check or route."
}

set stream [open $::env(REPAIR_NETS)]
set names [lsort -unique [split [string trim [read $stream]] "\n"]]
close $stream
set routed {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1000 "Net $name of the ECO is not in the database."
  }
  lappend routed $net
}

# A marker names a bus bit without the escapes that the database's name has
# (u_engine.ctl_zero[1] for u_engine.ctl_zero\[1\]).
proc marker_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# WIRE BOXES
proc wire_box {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    # A net that the ECO left with one pin or none has nothing to route.
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      utl::error FLW 1001 "Net [$net getName] of the ECO has no wires."
    }
    return {}
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set box {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {![llength $box]} {
        set box $rect
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $rect 0])}] [expr {min([lindex $box 1], [lindex $rect 1])}] \
          [expr {max([lindex $box 2], [lindex $rect 2])}] [expr {max([lindex $box 3], [lindex $rect 3])}]]
      }
    }
  }
  return $box
}

proc grow {box by} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc merge {a b} {
  return [list [expr {min([lindex $a 0], [lindex $b 0])}] [expr {min([lindex $a 1], [lindex $b 1])}] \
    [expr {max([lindex $a 2], [lindex $b 2])}] [expr {max([lindex $a 3], [lindex $b 3])}]]
}

if {$step eq "check"} {
# CHECK AROUND THE ECO
# One box for each group of nets whose wires lie within 10 um of each
# other, grown by 5 um, which is more than any spacing rule reaches.
set reach [ord::microns_to_dbu 5.0]
set boxes {}
foreach net $routed {
  set box [wire_box $net]
  if {[llength $box]} { lappend boxes [grow $box $reach] }
}
set merged 1
while {$merged} {
  set merged 0
  set out {}
  foreach box $boxes {
    set placed 0
    for {set i 0} {$i < [llength $out]} {incr i} {
      if {[overlap $box [lindex $out $i]]} {
        lset out $i [merge $box [lindex $out $i]]
        set placed 1
        set merged 1
        break
      }
    }
    if {!$placed} { lappend out $box }
  }
  set boxes $out
}

# The checker's markers hold their sources in a set that odb's Tcl interface
# does not open, so the report is read: three lines a marker, and any other
# line stops the pass.
proc read_markers {report} {
  set markers {}
  set stream [open $report]
  set type ""
  set sources {}
  while {[gets $stream line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[regexp {^violation type: (.+)$} $line -> type]} continue
    if {[regexp {^\s+srcs: (.*)$} $line -> sources]} continue
    if {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> x0 y0 x1 y1 layer]} {
      if {$type eq ""} {
        utl::error FLW 1011 "Marker without a type in $report: $line"
      }
      lappend markers [list $type [string trim $sources] $x0 $y0 $layer]
      set type ""
      set sources {}
      continue
    }
    utl::error FLW 1012 "Line of $report not read: $line"
  }
  close $stream
  return $markers
}

set markers {}
set index 0
foreach box $boxes {
  set report $::env(REPORTS_DIR)/${stem}_${pass}_drc_$index.rpt
  set category ${stem}_${pass}_$index
  drt::check_drc -box $box -output_file $report -marker_name $category
  if {![file exists $report]} {
    utl::error FLW 1002 "The design rule check wrote no report $report."
  }
  set found [read_markers $report]
  lappend markers {*}$found
  utl::info FLW 1003 [format "Pass %d, box %d (%.1f, %.1f)-(%.1f, %.1f) um: %d markers." $pass $index \
    {*}[lmap value $box { ord::dbu_to_microns $value }] [llength $found]]
  set made [$block findMarkerCategory $category]
  if {$made ne "NULL"} { odb::dbMarkerCategory_destroy $made }
  incr index
}

# A marker between nets that the ECO has not routed was in A0 already, since
# no cell moves and held wires come back unchanged. Those are left alone.
set ours {}
set theirs 0
set own 0
foreach marker $markers {
  set sources [lindex $marker 1]
  # A marker that names one net and nothing else is between shapes of that
  # net: on base-10 a spacing and end-of-line marker of the B1 ECO net
  # _067957_ at its pin stood through every pass while the sign-off DRC deck
  # passed the spot. Such markers are logged and left to the deck.
  if {[llength $sources] == 1} {
    utl::info FLW 1024 "Pass $pass: marker of one net left to the DRC deck: [lindex $marker 0] at ([lindex $marker 2], [lindex $marker 3]) on [lindex $marker 4], $sources."
    incr own
    continue
  }
  set mine 0
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name] && [marker_net $name] in $routed} { set mine 1 }
  }
  if {$mine} {
    lappend ours $marker
  } else {
    incr theirs
  }
}
utl::info FLW 1015 "Pass $pass: [llength $ours] markers name a net of the ECO, $theirs name only A0 nets, $own name one net alone."
set markers $ours

if {![llength $markers]} {
  set stream [open $::env(REPAIR_STATUS) w]
  puts $stream clean
  close $stream
  utl::info FLW 1004 "Pass $pass: no marker around the [llength $routed] nets of the ECO."
  exit
}

# RELEASE
# Every net that a marker on an ECO net names is routed again, A0 nets
# too, but not clock nets, whose wires stay as the tree was routed. On
# base-10 the B1 flag's next-state net shorted a held scan chain net at its
# D pin: A0 routed the scan wire over the access point of the spare's pin,
# which was unused then, and no route of the ECO net alone could avoid it.
# Released nets join the list that later checks look around.
set release {}
foreach marker $markers {
  lassign $marker type sources x y layer
  set where "$type at ($x, $y) on $layer"
  set nets {}
  foreach source $sources {
    if {![regexp {^net:(.+)$} $source -> name]} continue
    set net [marker_net $name]
    if {$net eq "NULL"} {
      utl::error FLW 1013 "Marker $where names net $name, which is not in the database."
    }
    if {[$net isSpecial]} {
      utl::error FLW 1006 "Marker $where names the supply net $name."
    }
    lappend nets $net
  }
  if {![llength $nets]} {
    utl::error FLW 1005 "Marker $where names no net: $sources."
  }
  utl::info FLW 1007 "Marker $where: [join [lmap net $nets { $net getName }] {, }]."
  foreach net $nets {
    if {[$net getSigType] ne "CLOCK"} { lappend release $net }
  }
}
set release [lsort -unique $release]
set stream [open $::env(REPAIR_RELEASE) w]
foreach net $release { puts $stream [$net getName] }
close $stream
set stream [open $::env(REPAIR_RELEASE).places w]
foreach marker $markers { puts $stream [lrange $marker 2 3] }
close $stream
set stream [open $::env(REPAIR_STATUS) w]
puts $stream "release [llength $release]"
close $stream
utl::info FLW 1017 "Pass $pass: [llength $release] nets of the ECO to route again."
exit

}

# ROUTE AGAIN
set stream [open $::env(REPAIR_RELEASE)]
set release {}
foreach name [split [string trim [read $stream]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1018 "Released net $name is not in the database."
  }
  lappend release $net
}
close $stream
if {![llength $release]} {
  utl::error FLW 1019 "Pass $pass has no net to route again."
}
# Every net that the ECO has routed so far and whose wires come within 2 um
# of a marker is routed again with them, clock nets excepted, since the
# router keeps corner spacing only between nets that it routes: on base-10,
# routing only the named nets left new corner spacing misses against ECO nets
# that were held in that pass (19, 11, 10 and 7 markers in four passes).
set stream [open $::env(REPAIR_RELEASE).places]
set near {}
set reach [ord::microns_to_dbu 2.0]
foreach line [split [string trim [read $stream]] "\n"] {
  lassign $line x y
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  lappend near [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
}
close $stream
set named [llength $release]
foreach net $routed {
  if {[$net getSigType] eq "CLOCK" || $net in $release} continue
  set box [wire_box $net]
  if {![llength $box]} continue
  foreach place $near {
    if {[overlap $box $place]} {
      lappend release $net
      break
    }
  }
}
utl::info FLW 1025 "Pass $pass: $named named nets and [expr {[llength $release] - $named}] other nets of the ECO routed again."

# A net whose only change is the loss of its wires is not routed again by
# the incremental global route, so each released net has one pin taken off
# and put back, which marks it.
global_route -start_incremental
foreach net $release {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    # Spares and their tie nets are dont_touch.
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    set net_kept [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
    $net setDoNotTouch $net_kept
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${stem}_${pass}_congestion.rpt
foreach net $release {
  utl::info FLW 1023 "Net [$net getName]: [llength [$net getITerms]] pins, [llength [$net getGuides]] guides."
}

# The nets keep the access points that the ECO's route used.
source $::env(FLOW_DIR)/held_route.tcl
set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_${pass}_route_drc.rpt -verbose 1 -no_pin_access]
append_env_var route_args OR_SEED -or_seed 1
held_route::route $release $::env(OBJECTS_DIR)/${stem}_${pass}.def $route_args

if {![design_is_routed -verbose]} {
  utl::error FLW 1008 "Pass $pass left unrouted nets."
}
# Violations that the route leaves are found by the next pass's check.
set left [drt::detailed_route_num_drvs]
if {$left != 0} {
  utl::warn FLW 1014 "Pass $pass: the route left $left violations for the next pass."
}
write_db $::env(REPAIR_OUT_DB)

set stream [open $::env(REPAIR_NETS) a]
foreach net $release { puts $stream [$net getName] }
close $stream
set stream [open $::env(REPAIR_STATUS) w]
puts $stream "repaired [llength $release]"
close $stream
utl::info FLW 1009 "Pass $pass: [llength $release] nets routed again."
