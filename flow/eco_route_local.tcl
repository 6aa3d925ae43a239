# The repair sessions have legalized their cells and routed the touched nets globally, so only
# the nets without wires are drawn here, one group of them a pass. A pass routes its group in a
# scratch copy of the database that keeps only the wiring and cells near the group, and copies
# the new wires into a clean copy of its input. Every other wire stays as it was.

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
set holding [dict create]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed $net]} continue
  dict set holding $net 1
  if {[$net getWire] ne "NULL"} {
    set swire NULL
    foreach shape [wire_shapes [$net getWire]] {
      if {![inside window [shape_box $shape]]} continue
      if {$swire eq "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        incr held
      }
      odb::dbSBox_create $swire {*}$shape NONE
    }
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  $net setSpecial
}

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
set handle [open $reports/eco_route_released.txt a]
dict for {net reason} $released {
  set destination [$target findNet [$net getName]]
  if {[$destination getWire] ne "NULL"} {
    odb::dbWire_destroy [$destination getWire]
  }
  puts $handle [$net getName]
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
