# The route needs no timing, so only the database is read, without the libraries.
set pass $::env(ECO_PASS)
set input [expr {$pass > 1 ? "eco_routed" : $::env(ECO_INPUT)}]
set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/$input.odb
if {![grt::have_routes]} {
  utl::error FLW 31 "$input.odb holds no global routes"
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set start [clock seconds]

source $::env(FLOW_DIR)/eco_wires.tcl

# bins of 1 um
set bin [$block micronsToDbu 1.0]
proc cover {name box margin} {
  upvar #0 $name bins
  global bin
  lassign $box x1 y1 x2 y2
  for {set i [expr {($x1 - $margin) / $bin}]} {$i <= ($x2 + $margin) / $bin} {incr i} {
    for {set j [expr {($y1 - $margin) / $bin}]} {$j <= ($y2 + $margin) / $bin} {incr j} {
      set bins($i,$j) 1
    }
  }
}

# whether any bin of a box is covered, or with all set, whether every bin is
proc inside {name box {all 0}} {
  upvar #0 $name bins
  global bin
  lassign $box x1 y1 x2 y2
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      if {[info exists bins($i,$j)] != $all} {
        return [expr {!$all}]
      }
    }
  }
  return $all
}

proc net_boxes {net} {
  set box [$net getTermBBox]
  set boxes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# group
# The nets without wires are taken from west to east until their windows cover ECO_ROUTE_AREA.
# The router keeps the state of every worker of a batch until the batch ends, so its memory
# follows the wiring held in the scratch copy, and a window over a third of the die took more
# than 8 GB.
set waiting {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {![llength [$net getGuides]]} {
      utl::error FLW 32 "[$net getName] has neither wires nor guides"
    }
    set box [$net getTermBBox]
    lappend waiting [list [expr {[$box xMin] + [$box xMax]}] $net]
  }
}
set margin [$block micronsToDbu 2.0]
set limit [expr {int($::env(ECO_ROUTE_AREA))}]
set group {}
foreach item [lsort -integer -index 0 $waiting] {
  set net [lindex $item 1]
  array unset candidate
  foreach box [net_boxes $net] {
    cover candidate $box $margin
  }
  set added 0
  foreach key [array names candidate] {
    if {![info exists window($key)]} {
      incr added
    }
  }
  if {[llength $group] && [array size window] + $added > $limit} break
  array set window [array get candidate]
  lappend group $net
}
puts "eco: pass $pass on $input.odb, [llength $group] of [llength $waiting] nets without wires, window [array size window] um2"
if {![llength $group]} {
  write_db $::env(BUILD_DIR)/eco_routed.odb
  file delete $reports/eco_route_pending.txt
  exit
}

# A new wire must keep 1 um inside the window, so that it meets no wire that was left out.
array set inner {}
foreach net $group {
  foreach box [net_boxes $net] {
    cover inner $box [$block micronsToDbu 1.0]
  }
}

# held wiring
# Wiring in the window is held as special wiring, which the router takes as fixed and never rips
# up. None of its pins then enters a worker as a pin of a routed net, as the pins of untouched
# nets did with DRT-1231 when the whole die was routed again. The other nets without wires wait
# for a later pass.
set routed [dict create]
foreach net $group {
  dict set routed $net 1
}

# nets left over twice
# A net left over in two passes is routed next with the held wiring of its window drawn as it is,
# as in run 17. The longer ends also stand in the way of some routes that the rules allow, and
# drawn longer only around the markers, the nets freed for them kept freeing more (run 21).
set leftovers [dict create]
if {[file exists $reports/eco_route_deferred.txt]} {
  set handle [open $reports/eco_route_deferred.txt]
  foreach name [split [string trim [read $handle]] \n] {
    dict incr leftovers $name
  }
  close $handle
}
array set plain {}
foreach net $group {
  if {[dict exists $leftovers [$net getName]] && [dict get $leftovers [$net getName]] >= 2} {
    foreach box [net_boxes $net] {
      cover plain $box $margin
    }
  }
}
puts "eco: [array size plain] um2 of held wiring drawn as it is around nets left over twice"

# pins of routed nets
# A line end is never drawn over a pin of a routed net, nor over the pad of an access via on the
# layers next to it. The pads of the kit's vias reach at most half a wire width beyond the pin
# they land on.
set tech [[ord::get_db] getTech]
array set clear {}
proc keep_clear {layer box} {
  global tech clear bin
  set level [$layer getRoutingLevel]
  if {!$level} return
  lassign $box x1 y1 x2 y2
  foreach step {-1 0 1} {
    set target [$tech findRoutingLayer [expr {$level + $step}]]
    if {$target eq "NULL"} continue
    set reach [expr {$step ? [$target getWidth] / 2 : 0}]
    set grown [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
    for {set i [expr {[lindex $grown 0] / $bin}]} {$i <= [lindex $grown 2] / $bin} {incr i} {
      for {set j [expr {[lindex $grown 1] / $bin}]} {$j <= [lindex $grown 3] / $bin} {incr j} {
        lappend clear([$target getName],$i,$j) $grown
      }
    }
  }
}
foreach net $group {
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      keep_clear $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        keep_clear [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# line ends
# The router keeps plain spacing from special wiring but checks no corner spacing against it. So on
# M2 and M3 each held line end is drawn 12 nm longer and 2 nm wider on either side in the scratch
# copy. A new shape that comes within 20 nm of the end's corners on the next track then stands
# within 18 nm of the drawn end, which is plain spacing (derivation in run 21). M4 to M7 are left
# as they are, since a shape of 25 nm or more there takes the wide spacing of 72 nm.
set line_ends {M2 {12 2} M3 {12 2}}

proc point_covered {boxes x y} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# An extension stops short of the cleared boxes of routed pins, and an end inside one keeps its shape.
proc clip_end {name box along sense} {
  global clear bin
  lassign $box x1 y1 x2 y2
  set index [expr {$along eq "x" ? 0 : 1}]
  set end [expr {$sense > 0 ? [lindex $box [expr {$index + 2}]] : [lindex $box $index]}]
  set base [expr {$sense > 0 ? [lindex $box $index] : [lindex $box [expr {$index + 2}]]}]
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      if {![info exists clear($name,$i,$j)]} continue
      foreach other $clear($name,$i,$j) {
        lassign $other u1 v1 u2 v2
        if {$u2 <= $x1 || $u1 >= $x2 || $v2 <= $y1 || $v1 >= $y2} continue
        set near [expr {$sense > 0 ? [lindex $other $index] : [lindex $other [expr {$index + 2}]]}]
        if {$sense > 0 ? $near <= $base : $near >= $base} {
          return {}
        }
        set end [expr {$sense > 0 ? min($end, $near) : max($end, $near)}]
      }
    }
  }
  if {$end == $base} {
    return {}
  }
  lset box [expr {$sense > 0 ? $index + 2 : $index}] $end
  return $box
}

proc line_end_boxes {net shapes} {
  global line_ends tech plain
  set by_layer [dict create]
  foreach box [layer_boxes $shapes] {
    dict lappend by_layer [lindex $box 0] [lrange $box 1 4]
  }
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      dict lappend by_layer [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set extensions {}
  set clipped 0
  dict for {name boxes} $by_layer {
    if {![dict exists $line_ends $name]} continue
    lassign [dict get $line_ends $name] length side
    set layer [$tech findLayer $name]
    set width [$layer getWidth]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {($horizontal ? $y2 - $y1 : $x2 - $x1) > $width} continue
      foreach sense {-1 1} {
        set edge [expr {$horizontal ? ($sense > 0 ? $x2 : $x1) : ($sense > 0 ? $y2 : $y1)}]
        set far [expr {$edge + $sense * $length}]
        if {$horizontal} {
          if {[point_covered $boxes [expr {$edge + $sense}] [expr {($y1 + $y2) / 2}]]} continue
          set extension [list [expr {min($edge, $far)}] [expr {$y1 - $side}] [expr {max($edge, $far)}] [expr {$y2 + $side}]]
        } else {
          if {[point_covered $boxes [expr {($x1 + $x2) / 2}] [expr {$edge + $sense}]]} continue
          set extension [list [expr {$x1 - $side}] [expr {min($edge, $far)}] [expr {$x2 + $side}] [expr {max($edge, $far)}]]
        }
        if {[inside plain $extension]} continue
        set kept [clip_end $name $extension [expr {$horizontal ? "x" : "y"}] $sense]
        if {$kept ne $extension} {
          incr clipped
        }
        if {[llength $kept]} {
          lappend extensions [list $layer {*}$kept]
        }
      }
    }
  }
  return [list $extensions $clipped]
}

set holding [dict create]
set held 0
set extended 0
set clipped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed $net]} continue
  dict set holding $net 1
  if {[$net getWire] ne "NULL"} {
    set swire NULL
    set inner_shapes {}
    foreach shape [wire_shapes [$net getWire]] {
      if {![inside window [shape_box $shape]]} continue
      if {$swire eq "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        incr held
      }
      odb::dbSBox_create $swire {*}$shape NONE
      lappend inner_shapes $shape
    }
    if {$swire ne "NULL"} {
      lassign [line_end_boxes $net $inner_shapes] extensions cut
      foreach box $extensions {
        odb::dbSBox_create $swire {*}$box NONE
      }
      incr extended [llength $extensions]
      incr clipped $cut
    }
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  $net setSpecial
}
puts "eco: $extended held line ends drawn longer, $clipped of them clipped or kept at pins of routed nets"

# cells away from the window
set dropped 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || [inside window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} continue
  odb::dbInst_destroy $inst
  incr dropped
}
puts "eco: $held nets held, $dropped cells left out, [expr {[clock seconds] - $start}] s"

# route
# The detailed route left its access points in the database, and the router crashes when it
# writes new ones over those of held nets. The route stops after five iterations: the stubborn
# tiles that follow keep several large workers a marker, and one marker took 2.8 GB. A net with
# a marker left is routed again in the next pass, among other neighbours.
foreach iterm [$block getITerms] {
  $iterm clearPrefAccessPoints
}
set report $reports/eco_route_drc_$pass.rpt
detailed_route -output_drc $report -droute_end_iter 4 -verbose 1

# markers
# A net of the group with a marker left is routed again in the next pass. One that had a marker
# in an earlier pass too frees the untouched nets of its markers: their wires are taken off, and
# the next pass routes them with it, because a held wire over a pin of a new cell cannot be
# routed round.
set handle [open $report]
set markers [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} [read $handle]]
close $handle
set earlier [dict create]
if {[file exists $reports/eco_route_deferred.txt]} {
  set handle [open $reports/eco_route_deferred.txt]
  foreach name [split [string trim [read $handle]] \n] {
    dict set earlier $name 1
  }
  close $handle
}
set deferred [dict create]
set released [dict create]
foreach {marker type sources} $markers {
  set ours {}
  set theirs {}
  foreach source [split $sources " "] {
    set net [$block findNet [string range $source 4 end]]
    if {![string match net:* $source] || $net eq "NULL"} continue
    if {[dict exists $routed $net]} {
      lappend ours $net
    } elseif {[dict exists $holding $net]} {
      lappend theirs $net
    }
  }
  if {![llength $ours]} {
    utl::error FLW 35 "a route marker on no routed net ($sources), listed in $report"
  }
  foreach net $ours {
    dict set deferred $net 1
    if {[dict exists $earlier [$net getName]]} {
      foreach other $theirs {
        dict set released $other "$type with [$net getName]"
      }
    }
  }
}
puts "eco: [llength $group] nets routed, [expr {[llength $markers] / 3}] markers on [dict size $deferred] nets, [dict size $released] untouched nets freed, [expr {[clock seconds] - $start}] s"
if {[dict size $deferred] == [llength $group] && ![dict size $released]} {
  utl::error FLW 36 "every net of the pass has a route marker, listed in $report"
}
set handle [open $reports/eco_route_deferred.txt a]
foreach net [dict keys $deferred] {
  puts $handle [$net getName]
}
close $handle
foreach net $group {
  if {[dict exists $deferred $net]} continue
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 49 "[$net getName] has no route"
  }
  foreach shape [wire_shapes [$net getWire]] {
    if {![inside inner [shape_box $shape] 1]} {
      utl::error FLW 37 "[$net getName] is routed outside the held wiring at [shape_box $shape]"
    }
  }
}

# splice
proc copy_wire {wire net} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $wire
  $encoder begin [odb::dbWire_create $net]
  set junctions [dict create]
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 - 1 {
        set type [$decoder getWireType]
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        set rule {}
        if {[$decoder peek] == 11} {
          $decoder next
          set ndr [[[$decoder getRule] getNonDefaultRule] getName]
          set rule [[$block findNonDefaultRule $ndr] getLayerRule $layer]
        }
        if {$op == 0} {
          $encoder newPath $layer $type {*}$rule
        } else {
          $encoder newPath [dict get $junctions [$decoder getJunctionValue]] $type {*}$rule
        }
      }
      4 {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
      }
      5 {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
      }
      6 {
        set via [$block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} {
          utl::error FLW 38 "[$net getName]: via [[$decoder getVia] getName] is not in the target database"
        }
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
      }
      7 {
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
      }
      8 {
        set index [$decoder getJunctionId]
        $encoder addRect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
          [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]
      }
      9 {
        set iterm [$decoder getITerm]
        $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
      }
      10 {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      }
      default {
        utl::error FLW 39 "[$net getName]: wire opcode $op is not copied"
      }
    }
  }
  $encoder end
}

# A copy must equal its source word for word, with vias compared by name.
proc same_wire {source copy} {
  if {[$source length] != [$copy length]} {
    return 0
  }
  for {set i 0} {$i < [$source length]} {incr i} {
    set op [$source getOpcode $i]
    if {$op != [$copy getOpcode $i]} {
      return 0
    }
    if {($op & 31) == 7} {
      set block [$source getBlock]
      set name [[odb::dbVia_getVia $block [$source getData $i]] getName]
      if {$name ne [[odb::dbVia_getVia [$copy getBlock] [$copy getData $i]] getName]} {
        return 0
      }
    } elseif {[$source getData $i] != [$copy getData $i]} {
      return 0
    }
  }
  return 1
}

set copy [odb::dbDatabase_create]
odb::read_db $copy $::env(BUILD_DIR)/$input.odb
set target [[$copy getChip] getBlock]
set handle [open $reports/eco_route_nets.txt a]
foreach net $group {
  if {[dict exists $deferred $net]} continue
  set destination [$target findNet [$net getName]]
  if {[$destination getWire] ne "NULL"} {
    utl::error FLW 45 "[$net getName] has wires in $input.odb"
  }
  copy_wire [$net getWire] $destination
  if {![same_wire [$net getWire] [$destination getWire]]} {
    utl::error FLW 46 "[$net getName]: the copied wire differs from the routed one"
  }
  puts $handle [$net getName]
}
close $handle
# The check allows a freed net new wires, by the list of nets routed again.
set handle [open $reports/eco_route_rerouted.txt a]
dict for {net reason} $released {
  set destination [$target findNet [$net getName]]
  if {[$destination getWire] ne "NULL"} {
    odb::dbWire_destroy [$destination getWire]
  }
  puts $handle "$pass [$net getName]"
  puts "eco: wires of [$net getName] taken off for a marker, $reason"
}
close $handle
odb::write_db $copy $::env(BUILD_DIR)/eco_routed.odb
set left [expr {[llength $waiting] - [llength $group] + [dict size $deferred] + [dict size $released]}]
puts "eco: [expr {[llength $group] - [dict size $deferred]}] nets spliced into eco_routed.odb, $left nets left, [expr {[clock seconds] - $start}] s"
if {$left} {
  set handle [open $reports/eco_route_pending.txt w]
  puts $handle $left
  close $handle
} else {
  file delete $reports/eco_route_pending.txt
}
