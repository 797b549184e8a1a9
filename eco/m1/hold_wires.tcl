# The detailed router works over the whole die and took 17 GB on this block even with a few
# nets to route. A held net shows the router its shapes as special wiring, which is fixed,
# while its own wire is kept aside, so that only the changed nets are routed.
proc hold_wires {nets} {
  set held {}
  set decoder [odb::dbWireDecoder]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $decoder begin $wire
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
          || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set last {}
      } elseif {$opcode == $odb::dbWireDecoder_RULE} {
        set width [[$decoder getRule] getWidth]
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint]
        lassign $point x y extension
        if {$extension eq ""} {
          set extension [expr {$width / 2}]
        }
        set layer [$decoder getLayer]
        if {[llength $last] && $layer eq [lindex $last 3]} {
          hold_segment $swire $layer $width $last [list $x $y $extension]
        }
        set last [list $x $y $extension $layer]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        odb::dbSBox_create $swire [$decoder getTechVia] $x $y NONE
        set last {}
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        odb::dbSBox_create $swire [$decoder getVia] $x $y NONE
        set last {}
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        # The decoder cannot return a patch in Tcl, so its offsets are read from the wire.
        set index [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x0 y0 x1 y1
        odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $x0}] [expr {$y + $y0}] \
          [expr {$x + $x1}] [expr {$y + $y1}] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire
  }
  return $held
}

proc hold_segment {swire layer width from to} {
  lassign $from x0 y0 extension0
  lassign $to x1 y1 extension1
  if {$x0 > $x1 || $y0 > $y1} {
    lassign [list $x1 $y1 $extension1 $x0 $y0 $extension0] x0 y0 extension0 x1 y1 extension1
  }
  set half [expr {$width / 2}]
  if {$y0 == $y1} {
    odb::dbSBox_create $swire $layer [expr {$x0 - $extension0}] [expr {$y0 - $half}] \
      [expr {$x1 + $extension1}] [expr {$y0 + $width - $half}] NONE
  } else {
    odb::dbSBox_create $swire $layer [expr {$x0 - $half}] [expr {$y0 - $extension0}] \
      [expr {$x0 + $width - $half}] [expr {$y1 + $extension1}] NONE
  }
}

# held nets back to their own wires
proc release_wires {held} {
  foreach {net wire} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
}
