source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]

# KEEP-OUTS
# Global placement stops at 10% overflow and leaves some cells inside the
# keep-outs, where the SRAM pins pull them. Each one is moved just past the
# nearest edge of its keep-out that is not a macro, and the detailed placer
# legalizes it from there. Left alone, cells deep in a facing channel lie
# beyond the detailed placer's reach.
set obstacles {}
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend obstacles [$blockage getBBox]
    lappend keepouts [$blockage getBBox]
  }
}

proc inside {x y box} {
  return [expr {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]}]
}

set core [$block getCoreArea]
set margin [to_dbu 0.1]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set half_width [expr {[$box getDX] / 2}]
  set half_height [expr {[$box getDY] / 2}]
  foreach keepout $keepouts {
    if {![inside $x $y $keepout]} continue
    set exits [list \
      [list [expr {$x - [$keepout xMin]}] [expr {[$keepout xMin] - $half_width - $margin}] $y] \
      [list [expr {[$keepout xMax] - $x}] [expr {[$keepout xMax] + $half_width + $margin}] $y] \
      [list [expr {$y - [$keepout yMin]}] $x [expr {[$keepout yMin] - $half_height - $margin}]] \
      [list [expr {[$keepout yMax] - $y}] $x [expr {[$keepout yMax] + $half_height + $margin}]]]
    foreach exit [lsort -integer -index 0 $exits] {
      lassign $exit distance new_x new_y
      if {![inside $new_x $new_y $core]} continue
      set blocked 0
      foreach obstacle $obstacles {
        if {[inside $new_x $new_y $obstacle]} { set blocked 1; break }
      }
      if {$blocked} continue
      $inst setLocation [expr {$new_x - $half_width}] [expr {$new_y - $half_height}]
      incr moved
      break
    }
    break
  }
}
utl::info FLW 904 "Moved $moved cells out of the SRAM keep-outs."

# LEGALIZATION
# The detailed placer honours the hard keep-outs, but check_placement takes the
# taps under them for misplaced. So the cells are legalized and improved here,
# with the keep-outs hard and the density limits soft, and then every blockage
# becomes soft: the rows stay free for the hold buffers of later steps. The
# flow's own detailed placement then leaves legal cells where they are. Its
# improve_placement would fill the soft keep-outs, so ENABLE_DPO is off.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setMaxDensity 0
    $blockage setSoft
  }
}
detailed_placement
improve_placement
foreach blockage [$block getBlockages] { $blockage setSoft }
