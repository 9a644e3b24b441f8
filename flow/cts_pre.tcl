# CLOCK WIRES
# The platform's clock wire estimate is 51 ohm/um, while the tree's upper
# levels run on M5 and M6 at about 19 ohm/um. Estimating on M5 keeps the tree
# builder from buffering the trunk far more than it needs.
set_wire_rc -clock -layer M5

# SRAM CLOCKS
# Left on the net, the SRAMs get a macro tree of their own that is clocked
# well ahead of the registers, and their inputs then need many hold buffers.
# Their clock pins are taken off here and hung on the register tree in
# cts_post.tcl.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 930 "SRAM [$inst getName] has no clock"
  }
  lappend ::sram_clock_nets [$inst getName] [$net getName]
  $pin disconnect
}
utl::info FLW 931 "Took [expr {[llength $::sram_clock_nets] / 2}] SRAM clock pins off their nets for the tree."
