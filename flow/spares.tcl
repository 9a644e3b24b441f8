source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set suffix [regsub {^TAPCELL} $::env(TAP_CELL_NAME) {}]
set tile 25.0

# GROUP CONTENTS
# One scan flop for each clock, and enough gates to make about 2% of the
# standard-cell area. Spare flops get no dont_touch, because the clock tree
# builder refuses dont_touch sinks.
set flops {{clk SDFHx1} {pclk SDFHx1}}
set gates {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx2 INVx2 AOI21x1 OAI21x1 AOI22x1 OAI22x1}
set tie TIELOx1

proc cell_width {name} {
  return [to_microns [[[ord::get_db] findMaster $name] getWidth]]
}

proc cell_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}

proc run_width {cells suffix} {
  set width 0.0
  foreach cell $cells { set width [expr {$width + [cell_width $cell$suffix]}] }
  return $width
}

set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set logic_area [expr {$logic_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}

# BLOCKED AREAS
# Free core is the core less the macros with their row halo and less the SRAM
# pin keep-outs, which are kept for the hold buffers of the SRAM inputs. The
# keep-outs are the hard blockages at this point. The facing channels and
# their mouths only limit density, so groups may sit there. Taps and endcaps
# are fixed already and block a spot too.
proc box_of {object} {
  set box [$object getBBox]
  return [list [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]]
}

# The flow drops MACRO_ROWS_HALO_X and _Y before placement, so their value
# is repeated here.
set halo_x 2.0
set halo_y 2.0
set reserved {}
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend reserved [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
  } elseif {[$inst isFixed]} {
    lappend blocked [box_of $inst]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} { lappend reserved [box_of $blockage] }
}
lappend blocked {*}$reserved

proc clip {box window} {
  lassign $box x0 y0 x1 y1
  lassign $window w0 v0 w1 v1
  return [list [expr {max($x0, $w0)}] [expr {max($y0, $v0)}] [expr {min($x1, $w1)}] [expr {min($y1, $v1)}]]
}

# Area covered by a set of boxes, on the grid of their edges.
proc union_area {boxes} {
  set boxes [lmap box $boxes { lassign $box x0 y0 x1 y1; if {$x1 > $x0 && $y1 > $y0} { set box } else continue }]
  set xs [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
  set ys [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
  set total 0.0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      foreach box $boxes {
        lassign $box b0 c0 b1 c1
        if {$b0 <= $x0 && $x1 <= $b1 && $c0 <= $y0 && $y1 <= $c1} {
          set total [expr {$total + ($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $total
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

# Rows by their bottom edge, for runs stacked in neighbouring rows.
set rows_at {}
foreach row [$block getRows] {
  lassign [box_of $row] x0 y0 x1 y1
  dict lappend rows_at [format %.3f $y0] [list $x0 $x1 $y1 [$row getOrient]]
}

proc row_under {rows_at y x0 x1} {
  set key [format %.3f $y]
  if {![dict exists $rows_at $key]} { return {} }
  foreach row [dict get $rows_at $key] {
    lassign $row left right top orient
    if {$left <= $x0 + 1e-6 && $right >= $x1 - 1e-6} { return $row }
  }
  return {}
}

# A group is one run of abutted cells, or two runs in neighbouring rows,
# placed nearest the tile centre. Returns the x and the bottom row's y.
proc find_spot {tile_box width levels blocked rows_at site_width} {
  lassign $tile_box x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2.0}]
  set centre_y [expr {($y0 + $y1) / 2.0}]
  set nearby [lmap box $blocked { if {[overlaps $box $tile_box]} { set box } else continue }]
  set candidates {}
  dict for {key row_list} $rows_at {
    foreach row $row_list {
      lassign $row left right top orient
      set height [expr {$top - $key}]
      if {$key < $y0 || $key + $levels * $height > $y1 + 1e-6} continue
      set first [expr {$left + ceil((max($left, $x0) - $left) / $site_width - 1e-6) * $site_width}]
      for {set x $first} {$x + $width <= min($right, $x1) + 1e-6} {set x [expr {$x + $site_width}]} {
        set distance [expr {abs($x + $width / 2.0 - $centre_x) + abs($key + $levels * $height / 2.0 - $centre_y)}]
        lappend candidates [list $distance $x $key $height]
      }
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x y height
    set span [list $x $y [expr {$x + $width}] [expr {$y + $levels * $height}]]
    set free 1
    for {set level 1} {$level < $levels} {incr level} {
      if {![llength [row_under $rows_at [expr {$y + $level * $height}] $x [expr {$x + $width}]]]} { set free 0 }
    }
    foreach box $nearby {
      if {!$free} break
      if {[overlaps $span $box]} { set free 0 }
    }
    if {$free} { return [list $x $y] }
  }
  return {}
}

# TILES
lassign [core_box] core_left core_bottom core_right core_top
set site_width [to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set tiles {}
for {set column 0} {$column * $tile < $core_right - $core_left} {incr column} {
  for {set row_of_tiles 0} {$row_of_tiles * $tile < $core_top - $core_bottom} {incr row_of_tiles} {
    set x0 [expr {$core_left + $column * $tile}]
    set y0 [expr {$core_bottom + $row_of_tiles * $tile}]
    lappend tiles [list ${column}_${row_of_tiles} [list $x0 $y0 [expr {min($x0 + $tile, $core_right)}] [expr {min($y0 + $tile, $core_top)}]]]
  }
}

# GROUP SIZE
# The tiles that can hold the smallest group share 2% of the logic area. The
# first run holds the tie, the flops and half the gates, the second run the
# other half.
set smallest [concat $tie [lmap flop $flops { lindex $flop 1 }] $gates]
set usable 0
foreach entry $tiles {
  if {[llength [find_spot [lindex $entry 1] [run_width $smallest $suffix] 1 $blocked $rows_at $site_width]]} { incr usable }
}
set fixed_area [cell_area $tie$suffix]
foreach flop $flops { set fixed_area [expr {$fixed_area + [cell_area [lindex $flop 1]$suffix]}] }
set gate_area 0.0
foreach gate $gates { set gate_area [expr {$gate_area + [cell_area $gate$suffix]}] }
set repeats [expr {max(1, round((0.02 * $logic_area / max(1, $usable) - $fixed_area) / $gate_area))}]
set runs [list [concat $tie [lmap flop $flops { lindex $flop 1 }]] {}]
for {set i 0} {$i < $repeats} {incr i} {
  set shorter [expr {[run_width [lindex $runs 0] $suffix] <= [run_width [lindex $runs 1] $suffix] ? 0 : 1}]
  lset runs $shorter [concat [lindex $runs $shorter] $gates]
}
set runs [lmap run $runs { if {[llength $run]} { set run } else continue }]
set width [tcl::mathfunc::max {*}[lmap run $runs { run_width $run $suffix }]]

# PLACEMENT
# Fixed, so that no later step moves a group.
set group_count 0
set spare_area 0.0
set untouchable {}
set skipped {}
foreach entry $tiles {
  lassign $entry name tile_box
  set spot [find_spot $tile_box $width [llength $runs] $blocked $rows_at $site_width]
  if {![llength $spot]} {
    lappend skipped $name
    continue
  }
  lassign $spot left bottom

  set tie_net [odb::dbNet_create $block spare_${name}_tie]
  set index 0
  set flop_index 0
  set level 0
  foreach run $runs {
    set x $left
    set row [row_under $rows_at $bottom $left [expr {$left + $width}]]
    set y [expr {$bottom + $level * ([lindex $row 2] - $bottom)}]
    set row [row_under $rows_at $y $left [expr {$left + $width}]]
    lappend blocked [list $left $y [expr {$left + $width}] [lindex $row 2]]
    foreach cell $run {
      set master [[ord::get_db] findMaster $cell$suffix]
      set inst [odb::dbInst_create $block $master spare_${name}_[string tolower $cell]_$index]
      $inst setOrient [lindex $row 3]
      $inst setLocation [to_dbu $x] [to_dbu $y]
      $inst setPlacementStatus FIRM
      set x [expr {$x + [to_microns [$master getWidth]]}]
      set spare_area [expr {$spare_area + [cell_area $cell$suffix]}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT" && $cell ne $tie} continue
        if {[$mterm getName] eq "CLK"} {
          $iterm connect [[$block findBTerm [lindex $flops $flop_index 0]] getNet]
          incr flop_index
        } elseif {[string match SDF* $cell] && [$mterm getName] in {SE SI}} {
          # The scan stitch, which follows, connects these.
        } else {
          $iterm connect $tie_net
        }
      }
      if {![string match SDF* $cell]} { lappend untouchable $inst }
      incr index
    }
    incr level
  }
  lappend untouchable $tie_net
  incr group_count
}

# The supply pins are joined before dont_touch, which global_connect skips.
global_connect
foreach object $untouchable { $object setDoNotTouch 1 }

set share [expr {100.0 * $spare_area / $logic_area}]
utl::info FLW 901 [format "Spare cells: %d groups of %d gates and %d flops, %.1f um2, %.2f%% of %.0f um2 of logic." \
  $group_count [expr {$repeats * [llength $gates]}] [llength $flops] $spare_area $share $logic_area]
utl::info FLW 903 "Tiles without a spare group: $skipped"

# Every tile that is at least half free core must hold a group.
set missed {}
foreach entry $tiles {
  lassign $entry name tile_box
  if {$name ni $skipped} continue
  lassign $tile_box x0 y0 x1 y1
  set free [expr {($x1 - $x0) * ($y1 - $y0) - [union_area [lmap box $reserved { clip $box $tile_box }]]}]
  if {$free >= 0.5 * $tile * $tile} { lappend missed $name }
}
if {[llength $missed]} {
  utl::error FLW 902 "tiles at least half free core without a spare group: $missed"
}
