# wire shapes
# The wire is decoded here, because the path iterator leaves out patches and some paths. Segments
# get the default extension of half a width.
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set previous {}
      }
      11 {
        set width [[$decoder getRule] getWidth]
      }
      4 - 5 {
        if {$op == 4} {
          lassign [$decoder getPoint] x y
          set extension [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {[llength $previous]} {
          lassign $previous x0 y0 extension0
          set half [expr {$width / 2}]
          if {$y0 == $y} {
            lassign [expr {$x0 <= $x ? [list $x0 $extension0 $x $extension] : [list $x $extension $x0 $extension0]}] xa ea xb eb
            lappend shapes [list $layer [expr {$xa - $ea}] [expr {$y - $half}] [expr {$xb + $eb}] [expr {$y + $half}]]
          } else {
            lassign [expr {$y0 <= $y ? [list $y0 $extension0 $y $extension] : [list $y $extension $y0 $extension0]}] ya ea yb eb
            lappend shapes [list $layer [expr {$x - $half}] [expr {$ya - $ea}] [expr {$x + $half}] [expr {$yb + $eb}]]
          }
        }
        set previous [list $x $y $extension]
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lappend shapes [list $via $x $y]
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
        set width [$layer getWidth]
        set previous [list $x $y [expr {$width / 2}]]
      }
      8 {
        set index [$decoder getJunctionId]
        lappend shapes [list $layer [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
          [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
      }
    }
  }
  return $shapes
}

proc shape_box {shape} {
  if {[llength $shape] == 3} {
    lassign $shape via x y
    return [list $x $y $x $y]
  }
  return [lrange $shape 1 4]
}

proc wire_words {wire} {
  set words {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend words [$wire getOpcode $i] [$wire getData $i]
  }
  return $words
}

# layer boxes
# A via counts with its metal and cut boxes, so that two wires compare and connect by what they
# draw on each layer.
proc layer_boxes {shapes} {
  set boxes {}
  foreach shape $shapes {
    if {[llength $shape] == 5} {
      lappend boxes [list [[lindex $shape 0] getName] {*}[lrange $shape 1 4]]
      continue
    }
    lassign $shape via x y
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# whether the boxes of one layer cover a box, slab by slab
proc covered {box boxes} {
  lassign $box layer x1 y1 x2 y2
  set near {}
  set cuts [list $x1 $x2]
  foreach other $boxes {
    lassign $other other_layer u1 v1 u2 v2
    if {$other_layer ne $layer || $u2 <= $x1 || $u1 >= $x2 || $v2 <= $y1 || $v1 >= $y2} continue
    lappend near $other
    lappend cuts [expr {max($u1, $x1)}] [expr {min($u2, $x2)}]
  }
  set cuts [lsort -integer -unique $cuts]
  foreach xa [lrange $cuts 0 end-1] xb [lrange $cuts 1 end] {
    set spans {}
    foreach other $near {
      lassign $other - u1 v1 u2 v2
      if {$u1 <= $xa && $u2 >= $xb} {
        lappend spans [list $v1 $v2]
      }
    }
    set reach $y1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span v1 v2
      if {$v1 > $reach} break
      set reach [expr {max($reach, $v2)}]
    }
    if {$reach < $y2} {
      return 0
    }
  }
  return 1
}

# the boxes of one set that the other does not cover
proc uncovered {boxes others} {
  set left {}
  foreach box $boxes {
    if {[lindex $box 1] == [lindex $box 3] || [lindex $box 2] == [lindex $box 4]} continue
    if {![covered $box $others]} {
      lappend left $box
    }
  }
  return $left
}

# pieces of a net
# Each shape of the wire and each pin is a node, and two nodes join where boxes of one layer
# touch. The count of pieces is 1 for a net whose wires join all of its pins.
proc net_pieces {net} {
  set nodes {}
  if {[$net getWire] ne "NULL"} {
    foreach shape [wire_shapes [$net getWire]] {
      lappend nodes [layer_boxes [list $shape]]
    }
  }
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend nodes $boxes
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend nodes $boxes
  }
  set count [llength $nodes]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set touch 0
      foreach a [lindex $nodes $i] {
        lassign $a layer x1 y1 x2 y2
        foreach b [lindex $nodes $j] {
          lassign $b other u1 v1 u2 v2
          if {$layer eq $other && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
            set touch 1
            break
          }
        }
        if {$touch} break
      }
      if {!$touch} continue
      set ri $i
      while {$parent($ri) != $ri} { set ri $parent($ri) }
      set rj $j
      while {$parent($rj) != $rj} { set rj $parent($rj) }
      set parent($ri) $rj
    }
  }
  set pieces 0
  for {set i 0} {$i < $count} {incr i} {
    if {$parent($i) == $i} {
      incr pieces
    }
  }
  return $pieces
}
