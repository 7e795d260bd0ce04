# WIRE SHAPES
# A net's routing as {via VIA x y} and {rect LAYER x0 y0 x1 y1} items.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set shape_path [odb::new_dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape_path]} {
      set shape [odb::dbWirePathShape_shape_get $shape_path]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $shape_path]
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Metal and cut rectangles of a net's routing, as {LAYER x0 y0 x1 y1}, each
# item in a list of its own so that a via's boxes stay together.
proc wire_rects {net} {
  set items {}
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] \
          [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      lappend items $boxes
    } else {
      lassign $shape - layer x0 y0 x1 y1
      lappend items [list [list [$layer getName] $x0 $y0 $x1 $y1]]
    }
  }
  return $items
}

# HELD NETS
# While a few nets are routed, every other net is held as special wiring
# with its own shapes, and gets its wire back afterwards. The guides and
# preferred access points of held nets would stop the router (DRT-0218, and
# a crash while it writes access points), so the guides are kept aside and
# the access points cleared.
proc hold_net {net shapes} {
  set wire [$net getWire]
  set swire NULL
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        # The router reads special wiring as a centre line that it extends
        # by half the width at both ends, so each box is drawn that much
        # shorter. Drawn at full length, held wires reached 9 nm past their
        # via enclosures on M2, and the router missed corner spacing to
        # them. Every wire of the kit is an even number of nm wide, so its
        # centre line falls on the grid.
        lassign $shape - layer x0 y0 x1 y1
        if {$x1 - $x0 >= $y1 - $y0} {
          set half [expr {($y1 - $y0) / 2}]
          odb::dbSBox_create $swire $layer [expr {$x0 + $half}] $y0 [expr {$x1 - $half}] $y1 NONE 1 [expr {$y1 - $y0}]
        } else {
          set half [expr {($x1 - $x0) / 2}]
          odb::dbSBox_create $swire $layer $x0 [expr {$y0 + $half}] $x1 [expr {$y1 - $half}] NONE 2 [expr {$x1 - $x0}]
        }
      }
    }
    $wire detach
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  foreach iterm [$net getITerms] {
    $iterm clearPrefAccessPoints
  }
  $net setSpecial
  return [list $net $wire $swire $guides]
}

proc release_nets {held} {
  foreach record $held {
    lassign $record net wire swire guides
    if {$swire ne "NULL"} {
      odb::dbSWire_destroy $swire
    }
    if {$wire ne "NULL"} {
      $wire attach $net
    }
    $net clearSpecial
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested to_term
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      if {$to_term} {
        $restored setIsConnectedToTerm 1
      }
    }
  }
}

# OPEN PINS
# A box of a master, as placed.
proc placed_box {inst box} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MX { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
    MY { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
    R180 { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
  }
  error "placed_box: [$inst getName] is in [$inst getOrient]"
}

# The pins of a net that its wire does not reach, after wire, pins and ports
# are joined where they touch on a layer; a via joins its layers. A net whose
# wire reaches every pin gives an empty list.
proc open_pins {net} {
  set rects {}
  set node 0
  foreach item [wire_rects $net] {
    foreach rect $item {
      lappend rects [list $node {*}$rect]
    }
    incr node
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend rects [list $node [[$box getTechLayer] getName] {*}[placed_box $inst $box]]
        }
      }
    }
    lappend pins $node [$inst getName]/[[$iterm getMTerm] getName]
    incr node
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend rects [list $node [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins $node PIN/[$bterm getName]
    incr node
  }
  if {[llength $pins] < 4} {
    return {}
  }

  # Union of touching rectangles, layer by layer, swept in x.
  set parent {}
  for {set i 0} {$i < $node} {incr i} {
    lappend parent $i
  }
  set by_layer [dict create]
  foreach rect $rects {
    dict lappend by_layer [lindex $rect 1] $rect
  }
  dict for {layer list} $by_layer {
    set sorted [lsort -integer -index 2 $list]
    set count [llength $sorted]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $sorted $i] a - ax0 ay0 ax1 ay1
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $sorted $j] b - bx0 by0 bx1 by1
        if {$bx0 > $ax1} {
          break
        }
        if {$by0 > $ay1 || $by1 < $ay0} {
          continue
        }
        set root_a $a
        while {[lindex $parent $root_a] != $root_a} {
          set root_a [lindex $parent $root_a]
        }
        set root_b $b
        while {[lindex $parent $root_b] != $root_b} {
          set root_b [lindex $parent $root_b]
        }
        if {$root_a != $root_b} {
          lset parent $root_b $root_a
        }
      }
    }
  }
  set roots {}
  foreach {pin name} $pins {
    while {[lindex $parent $pin] != $pin} {
      set pin [lindex $parent $pin]
    }
    lappend roots $pin $name
  }
  set first [lindex $roots 0]
  set open {}
  foreach {root name} $roots {
    if {$root != $first} {
      lappend open $name
    }
  }
  return $open
}
