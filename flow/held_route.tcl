# DETAILED ROUTE OF A FEW NETS ON A ROUTED DATABASE
# Used by the post-route timing ECO and by the B1 ECO. The caller has
# destroyed the wires of the touched nets and run global_route
# -end_incremental, so that each touched net has its new guides.
#
# A plain detailed_route works over the whole block: it took 45 GB and an
# hour and a half for A0, and on the B1 ECO database it held 29 GB a tenth of
# the way into its first pass. Every net but the touched ones is held instead.
# It is made special and its wires are detached, and those of its shapes that
# lie within 5 um of a touched net's guides are copied into special wires for
# the router to keep clear of. Its guides go, because the router rejects guides of
# special nets, and are put back after the route. After the route the copies go, and the held nets get their own wires
# back unchanged.

namespace eval held_route {
  variable zone
  array set zone {}
  variable zone_step
  variable paths
  variable path
  variable path_shape
}

proc held_route::in_zone {x0 y0 x1 y1} {
  variable zone
  variable zone_step
  for {set cx [expr {$x0 / $zone_step}]} {$cx <= $x1 / $zone_step} {incr cx} {
    for {set cy [expr {$y0 / $zone_step}]} {$cy <= $y1 / $zone_step} {incr cy} {
      if {[info exists zone($cx,$cy)]} { return 1 }
    }
  }
  return 0
}

proc held_route::wire_shapes {wire} {
  variable paths
  variable path
  variable path_shape
  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend shapes [list via $via {*}[$shape getViaXY] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# The router's patches (RECT in DEF) sit at line ends, and dbWirePathItr
# skips them, so copies without them would let new wires come too close to
# the real metal. odb's Tcl interface has no other way to the patch
# rectangles (dbWireDecoder::getRect is not wrapped), so they are read from a
# DEF of the block.
#
# A segment of a net with a non-default rule that keeps the default width
# carries TAPER after its layer, as on the clock trunk nets. The layer was
# once read as TAPER, and the copy with no layer stopped the B1 ECO with
# signal 11, so every patch must give a known layer and no RECT may be left
# unread.
proc held_route::read_patches {def_file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  write_def $def_file
  set patches {}
  set stream [open $def_file]
  set in_nets 0
  set name ""
  set patch_format {^\s*(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) (\S+)(?: TAPER| TAPERRULE \S+)?(?: STYLE \d+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \)(?: MASK \d+)? RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)}
  while {[gets $stream line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match {NETS *} $line]
      continue
    }
    if {[string match {END NETS*} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} continue
    if {![string match {* RECT *} $line]} continue
    if {![regexp $patch_format $line -> layer_name x y dx0 dy0 dx1 dy1]} {
      utl::error FLW 985 "Patch of $name not read: [string trim $line]"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      utl::error FLW 986 "Patch of $name on unknown layer $layer_name: [string trim $line]"
    }
    dict lappend patches $name [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
  }
  close $stream
  file delete $def_file
  return $patches
}

# touched: the nets to route. def_file: a scratch DEF. route_args: the
# arguments of detailed_route.
proc held_route::route {touched def_file route_args} {
  variable zone
  variable zone_step
  variable paths
  variable path
  variable path_shape
  set block [ord::get_db_block]

  array unset zone
  array set zone {}
  set zone_step [ord::microns_to_dbu 1.0]
  set margin [ord::microns_to_dbu 5.0]
  foreach net $touched {
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      for {set cx [expr {([$rect xMin] - $margin) / $zone_step}]} {$cx <= ([$rect xMax] + $margin) / $zone_step} {incr cx} {
        for {set cy [expr {([$rect yMin] - $margin) / $zone_step}]} {$cy <= ([$rect yMax] + $margin) / $zone_step} {incr cy} {
          set zone($cx,$cy) 1
        }
      }
    }
  }

  set patches [read_patches $def_file]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]

  set held {}
  set saved_guides {}
  set detached {}
  set copied 0
  set copied_shapes 0
  set patched 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $touched} continue
    lappend held $net
    $net setSpecial
    # Every held net keeps its guides for a later pass of
    # flow/route_repair.tcl, which may route it again: the incremental global
    # route gives no guides to a net that has none. Keeping only those of
    # nets near the touched ones left a net that the second pass named
    # unrouted on the B1 of base-10e.
    set kept {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $kept]} { lappend saved_guides $net $kept }
    $net clearGuides
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [wire_shapes $wire]
    foreach patch [expr {[dict exists $patches [$net getName]] ? [dict get $patches [$net getName]] : {}}] {
      lappend shapes [list wire {*}$patch]
      incr patched
    }
    $wire detach
    lappend detached $wire $net

    # Only the shapes within 5 um of a touched net's guides are copied: the
    # router cannot come nearer to the others. Copying every shape of each
    # net near a touched net held 35 GB a tenth of the way into the route of
    # the timing ECO on base-9.
    set copy "NULL"
    foreach shape $shapes {
      if {![in_zone {*}[lrange $shape end-3 end]]} continue
      if {$copy eq "NULL"} {
        set copy [odb::dbSWire_create $net ROUTED]
        incr copied
      }
      incr copied_shapes
      if {[lindex $shape 0] eq "via"} {
        odb::dbSBox_create $copy {*}[lrange $shape 1 3] NONE
      } else {
        odb::dbSBox_create $copy {*}[lrange $shape 1 5] NONE
      }
    }

  }
  utl::info FLW 984 "Held [llength $held] nets for the route, $copied of them near a touched net, $copied_shapes shapes copied, with $patched patches."

  detailed_route {*}$route_args

  foreach net $held {
    foreach copy [$net getSWires] { odb::dbSWire_destroy $copy }
    $net clearSpecial
  }
  foreach {wire net} $detached { $wire attach $net }
  foreach {net kept} $saved_guides {
    foreach guide $kept {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper at_term
      set made [odb::dbGuide_create $net $layer $via_layer [odb::Rect guide_box $x0 $y0 $x1 $y1] $congested]
      $made setIsJumper $jumper
      $made setIsConnectedToTerm $at_term
    }
  }
}
