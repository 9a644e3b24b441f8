# The held route of the B1 ECO does not keep new wires to the corner spacing
# of held wires. Each pass checks the rules around the nets that the ECO has
# routed so far and routes again, with all others held, every net that a
# marker names. A pass runs in a session of its own, because a second route
# in one session does not see the wires of nets released after the first.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(REPAIR_IN_DB)
set block [ord::get_db_block]
set pass $::env(REPAIR_PASS)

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

# CHECK AROUND THE ECO
# One box for each group of nets whose wires lie within 10 um of each
# other, grown by 5 um, which is more than any spacing rule reaches.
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
  set report $::env(REPORTS_DIR)/6_0_repair_${pass}_drc_$index.rpt
  set category repair_${pass}_$index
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
foreach marker $markers {
  set sources [lindex $marker 1]
  set mine 0
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name] && $name in $names} { set mine 1 }
  }
  if {$mine} {
    lappend ours $marker
  } else {
    incr theirs
  }
}
utl::info FLW 1015 "Pass $pass: [llength $ours] markers name a net of the ECO, $theirs name only A0 nets."
set markers $ours

if {![llength $markers]} {
  set stream [open $::env(REPAIR_STATUS) w]
  puts $stream clean
  close $stream
  utl::info FLW 1004 "Pass $pass: no marker around the [llength $routed] nets of the ECO."
  exit
}

# RELEASE
# The nets of the ECO that a marker names are routed again. Released A0
# neighbours were tried on base-10 and stopped the router, which found no
# access point on a scan enable pin of one of them (DRT-1231).
set release {}
foreach marker $markers {
  lassign $marker type sources x y layer
  set where "$type at ($x, $y) on $layer"
  set nets {}
  foreach source $sources {
    if {![regexp {^net:(.+)$} $source -> name]} continue
    set net [$block findNet $name]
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
    if {[$net getName] in $names} { lappend release $net }
  }
}
set release [lsort -unique $release]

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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_repair_${pass}_congestion.rpt

# Released A0 nets have no access points of their own in the database, and
# the router's pin access crashed inside the held route, so it runs here.
pin_access

source $::env(FLOW_DIR)/held_route.tcl
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_repair_${pass}_route_drc.rpt -verbose 1 -no_pin_access]
append_env_var route_args OR_SEED -or_seed 1
held_route::route $release $::env(OBJECTS_DIR)/6_0_repair_${pass}.def $route_args

if {![design_is_routed]} {
  utl::error FLW 1008 "Pass $pass left unrouted nets."
}
set left [drt::detailed_route_num_drvs]
if {$left != 0} {
  utl::error FLW 1014 "Pass $pass: the route left $left violations."
}
write_db $::env(REPAIR_OUT_DB)

set stream [open $::env(REPAIR_NETS) a]
foreach net $release { puts $stream [$net getName] }
close $stream
set stream [open $::env(REPAIR_STATUS) w]
puts $stream "repaired [llength $release]"
close $stream
utl::info FLW 1009 "Pass $pass: [llength $release] nets routed again."
