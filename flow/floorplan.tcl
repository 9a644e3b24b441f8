source $::env(FLOW_DIR)/setup.tcl

lassign [core_box] core_left core_bottom core_right core_top
lassign [master_size fakeram7_256x256] wide_width wide_height
lassign [master_size fakeram_256x64] narrow_width narrow_height
set site_width [to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
set keepout $::env(SRAM_KEEPOUT)

# The SRAM pins are on M4, 48 nm apart from 60 nm above the macro origin.
# An origin on a multiple of 48 nm puts every pin on an M4 track.
set track 0.048

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# NORTH ROW
# Two facing pairs along the north edge. The left macro of a pair is mirrored
# so that both face the shared channel with their pins.
set channel $::env(SRAM_CHANNEL)
set north_bottom [snap_down [expr {$core_top - $wide_height}] $track]
set die_width [to_microns [[[ord::get_db_block] getDieArea] dx]]
set pairs [list [lrange [sram_role state] 0 1] [list [lindex [sram_role state] 2] [lindex [sram_role totals] 0]]]
set facing_channels {}
foreach pair $pairs centre $::env(SRAM_PAIR_CENTRES) {
  set middle [expr {$centre * $die_width}]
  set left_x [snap_down [expr {$middle - $channel / 2.0 - $wide_width}] $site_width $core_left]
  set right_x [expr {$left_x + $wide_width + $channel}]
  place_sram [lindex $pair 0] $left_x $north_bottom MY
  place_sram [lindex $pair 1] $right_x $north_bottom R0
  lappend facing_channels [list [expr {$left_x + $wide_width}] $right_x]
}

# CHANNEL BUFFERS
# Buffer A stacks against the west edge and buffer B against the east edge,
# flush with the north edge, each with its pins towards the core. The lowest
# read data pin sits 48 nm above a macro's lower edge, so abutting macros
# leave its wire no room to the obstruction below (four M4 spacing misses in
# the first routed run). Ten M4 tracks are left between the macros of a stack.
set stack_gap [expr {10 * $track}]
set stack_pitch [expr {$narrow_height + $stack_gap}]
set stack_bottom [snap_down [expr {$core_top - 3 * $narrow_height - 2 * $stack_gap}] $track]
set east_x [snap_down [expr {$core_right - $narrow_width}] $site_width $core_left]
foreach a [sram_role chan_a] b [sram_role chan_b] level {2 1 0} {
  set y [expr {$stack_bottom + $level * $stack_pitch}]
  place_sram $a $core_left $y MY
  place_sram $b $east_x $y R0
}

# KEEP-OUTS
# Free rows along every pin edge, left for the hold buffers that the SRAM
# inputs need after the clock tree. They turn soft once placement is legal
# (keepouts.tcl).
set west_pins [expr {$core_left + $narrow_width}]
create_blockage -region [list $west_pins $stack_bottom [expr {$west_pins + $keepout}] $core_top]
create_blockage -region [list [expr {$east_x - $keepout}] $stack_bottom $east_x $core_top]
foreach span $facing_channels {
  lassign $span west_edge east_edge
  create_blockage -region [list $west_edge $north_bottom [expr {$west_edge + $keepout}] $core_top]
  create_blockage -region [list [expr {$east_edge - $keepout}] $north_bottom $east_edge $core_top]
}

# FACING CHANNELS
# What is left between the keep-outs is held to half density, and the mouth of
# each channel gets a soft blockage, so that the placer does not crowd the
# wires that leave the channel.
set mouth_depth 10.0
foreach span $facing_channels {
  lassign $span west_edge east_edge
  create_blockage -region [list [expr {$west_edge + $keepout}] $north_bottom [expr {$east_edge - $keepout}] $core_top] -max_density 50
  create_blockage -region [list $west_edge [expr {$north_bottom - $mouth_depth}] $east_edge $north_bottom] -soft
}
