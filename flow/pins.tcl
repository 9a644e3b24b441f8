source $::env(FLOW_DIR)/setup.tcl

proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} { error "no bus $name on the top" }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] { lappend names [lindex $bit 1] }
  return $names
}

# A pin runs ten wire widths along its layer's direction: into the die from
# the south edge on M5, from the west edge on M4.
proc pin_shape {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [to_microns [$layer getWidth]]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [list [expr {10 * $width}] $width]
  }
  return [list $width [expr {10 * $width}]]
}

lassign [core_box] core_left core_bottom core_right core_top
set die [[ord::get_db_block] getDieArea]
set die_width [to_microns [$die dx]]

# SOUTH EDGE
# Abutting neighbours expect lane 0 at the west end, LSB first, and each
# handshake at the west end of its bus.
set south [concat in_valid in_ready in_last [bus_bits in_data] \
  job_valid job_ready [bus_bits job_data] \
  out_valid out_ready out_last [bus_bits out_data]]

# Pins sit on every 18th M5 track (0.864 um), centred on the edge.
set layer M5
set pitch [expr {18 * 0.048}]
set first [snap_down [expr {($die_width - ([llength $south] - 1) * $pitch) / 2.0}] 0.048 0.012]
set size [pin_shape $layer]
set x $first
foreach name $south {
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size $size -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# WEST EDGE
# Clocks and resets come first below the buffer A stack, then APB, then test.
set west [concat clk rst_n pclk presetn [bus_bits paddr] psel penable pwrite \
  [bus_bits pwdata] [bus_bits prdata] pready pslverr \
  scan_en test_mode [bus_bits scan_in] [bus_bits scan_out]]

lassign [master_size fakeram_256x64] narrow_width narrow_height
set layer M4
set pitch [expr {8 * 0.048}]
set top [snap_down [expr {$core_top - 3 * $narrow_height - 3.0}] 0.048 0.012]
if {$top - ([llength $west] - 1) * $pitch < $core_bottom + 2.0} {
  error "the west pins do not fit below the buffer A stack"
}
set size [pin_shape $layer]
set y $top
foreach name $west {
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size $size -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

# Every top port must be on one of the two lists.
set placed [llength [concat $south $west]]
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
}
if {$placed != $ports} {
  error "$placed pins placed for $ports ports"
}

# The pin file for the abutting blocks.
write_pin_placement $::env(RESULTS_DIR)/2_1_pins.tcl
