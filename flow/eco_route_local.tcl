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

# wiring by bin
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  array unset touched
  foreach shape [wire_shapes [$net getWire]] {
    cover touched [shape_box $shape] 0
  }
  foreach key [array names touched] {
    lappend occupants($key) $net
  }
}
puts "eco: wiring of [array size occupants] bins read, [expr {[clock seconds] - $start}] s"

# margins
# The router repairs a marker in workers of 7 gcells that hold it, and there it may rip up and
# route again every net of the marker, so a neighbour of a new wire can change up to a worker's
# width away from it. New wires run within about 1 um of their nets' pins and guides. Every net
# within that reach and 1 um more is routed as an ordinary net, since the router checks corner
# spacing and end of line against ordinary nets only, and the special wiring starts beyond. Most
# repairs stay close, so a net starts with a reach of 1 um, and each pass that leaves it for the
# next doubles its reach, up to a worker's width.
set grid [lsort -integer [[$block getGCellGrid] getGridX]]
set worker [expr {7 * ([lindex $grid 1] - [lindex $grid 0])}]
set clearance [$block micronsToDbu 1.0]
set attempts [dict create]
if {[file exists $reports/eco_route_deferred.txt]} {
  set handle [open $reports/eco_route_deferred.txt]
  foreach line [split [string trim [read $handle]] \n] {
    regexp {^\S+ (\S+)} $line -> name
    dict incr attempts $name
  }
  close $handle
}
proc core_margin {net} {
  global attempts worker clearance
  set tries [expr {[dict exists $attempts [$net getName]] ? [dict get $attempts [$net getName]] : 0}]
  return [expr {2 * $clearance + min($worker, $clearance << $tries)}]
}

# group
# The nets without wires are taken from west to east until their windows, the cores and 1 um
# around, cover ECO_ROUTE_AREA. The router keeps the state of every worker of a batch until the
# batch ends, so its memory follows the wiring and cells in the scratch copy. Every net with
# wiring in a core is kept whole, with the cells of all its pins, since the router takes a net
# with an open for a fault of its own (DRT-0206). Beyond the window it meets no other wiring.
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
set limit [expr {int($::env(ECO_ROUTE_AREA))}]
set group {}
set neighbours [dict create]
array set core {}
array set window {}
foreach item [lsort -integer -index 0 $waiting] {
  set net [lindex $item 1]
  set margin [core_margin $net]
  array unset candidate
  foreach box [net_boxes $net] {
    cover candidate $box [expr {$margin + $clearance}]
  }
  set added 0
  foreach key [array names candidate] {
    if {![info exists window($key)]} {
      incr added
    }
  }
  if {[llength $group] && [array size window] + $added > $limit} break
  array set window [array get candidate]
  array unset candidate
  foreach box [net_boxes $net] {
    cover candidate $box $margin
  }
  foreach key [array names candidate] {
    if {[info exists core($key)]} continue
    set core($key) 1
    if {![info exists occupants($key)]} continue
    foreach other $occupants($key) {
      dict set neighbours $other 1
    }
  }
  lappend group $net
}
puts "eco: pass $pass on $input.odb, [llength $group] of [llength $waiting] nets without wires, core [array size core] um2,\
  window [array size window] um2, [dict size $neighbours] neighbours routed with them"
if {![llength $group]} {
  write_db $::env(BUILD_DIR)/eco_routed.odb
  file delete $reports/eco_route_pending.txt
  exit
}

# A wire that the detailed route cut in two over a pin of its own net, one piece ending flush,
# takes that pin into a repair worker that may hold none of its access points (DRT-1231). The
# pass then stops and runs again with that net held.
set no_access $reports/eco_route_local_no_access.txt
set stopped [dict create]
if {[file exists $no_access]} {
  set handle [open $no_access]
  foreach pin [split [string trim [read $handle]] \n] {
    regexp {^(.*)/([^/]+)$} $pin -> instance terminal
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      utl::error FLW 51 "$pin from $no_access is not in $input.odb"
    }
    set net [[$inst findITerm $terminal] getNet]
    if {[dict exists $neighbours $net]} {
      dict unset neighbours $net
      dict set stopped $net 1
      puts "eco: neighbour held as special wiring: [$net getName], $pin stopped a pass without access point"
    }
  }
  close $handle
}

# held wiring
# A net whose wiring lies wholly in the window is routed as an ordinary net too. The wiring in the
# window of the other nets is held as special wiring, which the router takes as fixed and never
# rips up, and the other nets without wires wait for a later pass.
set routed [dict create]
foreach net $group {
  dict set routed $net 1
}
set before [dict create]
foreach net [dict keys $neighbours] {
  dict set before $net [list [wire_words [$net getWire]] [wire_shapes [$net getWire]]]
}
set touching [dict create]
foreach key [array names window] {
  if {[info exists occupants($key)]} {
    foreach net $occupants($key) {
      dict set touching $net 1
    }
  }
}
set held 0
set enclosed 0
array set holding {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed $net] || [dict exists $neighbours $net]} continue
  if {[$net getWire] ne "NULL" && [dict exists $touching $net]} {
    set shapes [wire_shapes [$net getWire]]
    set whole [expr {![dict exists $stopped $net]}]
    foreach shape $shapes {
      if {$whole && ![inside window [shape_box $shape] 1]} {
        set whole 0
      }
    }
    if {$whole} {
      dict set neighbours $net 1
      dict set before $net [list [wire_words [$net getWire]] $shapes]
      incr enclosed
      continue
    }
    set swire NULL
    foreach shape $shapes {
      set box [shape_box $shape]
      if {![inside window $box]} continue
      if {$swire eq "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        incr held
      }
      odb::dbSBox_create $swire {*}$shape NONE
      cover holding $box 0
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  $net setSpecial
}

# cells away from the window
set kept [dict create]
foreach net [dict keys $neighbours] {
  foreach iterm [$net getITerms] {
    dict set kept [$iterm getInst] 1
  }
}
set dropped 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || [dict exists $kept $inst]
      || [inside window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} continue
  odb::dbInst_destroy $inst
  incr dropped
}
puts "eco: $enclosed more nets inside the window routed as ordinary nets, $held nets held, $dropped cells left out,\
  [expr {[clock seconds] - $start}] s"

# route
# The detailed route left its access points in the database, and the router crashes when it
# writes new ones over those of held nets. The route stops after five iterations: the stubborn
# tiles that follow keep several large workers a marker, and one marker took 2.8 GB. A net with
# a marker left is routed again in the next pass, among other neighbours.
foreach iterm [$block getITerms] {
  $iterm clearPrefAccessPoints
}
set report $reports/eco_route_drc_$pass.rpt
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $report -droute_end_iter 4 -verbose 1
} message]
set output [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {![llength $pins]} {
    error $message
  }
  set handle [open $no_access a]
  foreach {line pin} $pins {
    puts $handle $pin
  }
  close $handle
  utl::error FLW 50 "pins without access point, listed in $no_access for the next attempt of pass $pass"
}

# changes
# A neighbour counts as changed when its new wiring and its old one do not cover each other on
# every layer, so a wire that the router only wrote again in other words stays as it was.
set changes [dict create]
foreach net [dict keys $neighbours] {
  lassign [dict get $before $net] words shapes
  if {[$net getWire] ne "NULL" && [wire_words [$net getWire]] eq $words} continue
  set old [layer_boxes $shapes]
  set new [expr {[$net getWire] eq "NULL" ? {} : [layer_boxes [wire_shapes [$net getWire]]]}]
  set added [uncovered $new $old]
  set removed [uncovered $old $new]
  if {[llength $added] || [llength $removed]} {
    dict set changes $net [list $added $removed]
  }
}
foreach net $group {
  if {[$net getWire] ne "NULL"} {
    dict set changes $net [list [layer_boxes [wire_shapes [$net getWire]]] {}]
  }
}

# markers
set handle [open $report]
set markers [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} [read $handle]]
close $handle
set rejected [dict create]
set untouched 0
foreach {marker type sources} $markers {
  set ours 0
  foreach source [split $sources " "] {
    if {![string match net:* $source]} continue
    set net [$block findNet [string range $source 4 end]]
    if {$net eq "NULL"} {
      utl::error FLW 35 "a route marker names $source, which is not in the database, listed in $report"
    }
    if {[dict exists $changes $net] || [dict exists $routed $net]} {
      dict set rejected $net "marker, $type"
      set ours 1
    }
  }
  if {!$ours} {
    incr untouched
  }
}

# A changed wire must keep 1 um inside the window and 1 um from held wiring, or it may meet
# wiring that the scratch copy left out or that the router did not check it against.
dict for {net change} $changes {
  if {[dict exists $rejected $net]} continue
  foreach box [lindex $change 0] {
    lassign $box layer x1 y1 x2 y2
    set grown [list [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
    if {![inside window $grown 1] || [inside holding $grown]} {
      dict set rejected $net "changed on $layer at ([$block dbuToMicrons $x1] [$block dbuToMicrons $y1]) near held wiring"
      break
    }
  }
}

# A neighbour whose change is rejected keeps its old wires. Every other change within 1 um of its
# old or new wiring is then rejected too, since it was routed against wiring that will not be there.
set pending [dict keys $rejected]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {![dict exists $neighbours $net] || ![dict exists $changes $net]} continue
  array unset disturbed
  lassign [dict get $changes $net] added removed
  foreach box [concat $added $removed] {
    cover disturbed [lrange $box 1 4] $clearance
  }
  dict for {other change} $changes {
    if {[dict exists $rejected $other]} continue
    foreach box [lindex $change 0] {
      if {[inside disturbed [lrange $box 1 4]]} {
        dict set rejected $other "next to [$net getName], set back"
        lappend pending $other
        break
      }
    }
  }
}
set deferred {}
set rewired {}
foreach net $group {
  if {[dict exists $rejected $net] || [$net getWire] eq "NULL"} {
    lappend deferred $net
  }
}
dict for {net change} $changes {
  if {[dict exists $neighbours $net]} {
    if {[dict exists $rejected $net]} {
      puts "eco: [$net getName] keeps its old wires: [dict get $rejected $net]"
    } else {
      lappend rewired $net
    }
  }
}
puts "eco: [llength $group] nets routed, [expr {[llength $markers] / 3}] markers, $untouched of them on untouched nets only,\
  [llength $deferred] nets left for the next pass, [llength $rewired] neighbours with new wires, [expr {[clock seconds] - $start}] s"
set handle [open $reports/eco_route_deferred.txt a]
foreach net $deferred {
  set reason [expr {[dict exists $rejected $net] ? [dict get $rejected $net] : "no route"}]
  puts $handle "$pass [$net getName] $reason"
  puts "eco: [$net getName] left for the next pass: $reason"
}
close $handle
if {[llength $deferred] == [llength $group]} {
  utl::error FLW 36 "no net of the pass is routed clean, markers listed in $report"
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
set spliced 0
set handle [open $reports/eco_route_nets.txt a]
foreach net $group {
  if {$net in $deferred} continue
  set destination [$target findNet [$net getName]]
  if {[$destination getWire] ne "NULL"} {
    utl::error FLW 45 "[$net getName] has wires in $input.odb"
  }
  copy_wire [$net getWire] $destination
  if {![same_wire [$net getWire] [$destination getWire]]} {
    utl::error FLW 46 "[$net getName]: the copied wire differs from the routed one"
  }
  puts $handle [$net getName]
  incr spliced
}
close $handle

# Each neighbour with new wires is listed with the pass, for the check.
set handle [open $reports/eco_route_rerouted.txt a]
foreach net $rewired {
  set destination [$target findNet [$net getName]]
  odb::dbWire_destroy [$destination getWire]
  copy_wire [$net getWire] $destination
  if {![same_wire [$net getWire] [$destination getWire]]} {
    utl::error FLW 46 "[$net getName]: the copied wire differs from the routed one"
  }
  lassign [dict get $changes $net] added removed
  puts $handle "$pass [$net getName]"
  puts "eco: [$net getName] routed again, [llength $added] boxes added and [llength $removed] taken off"
}
close $handle
odb::write_db $copy $::env(BUILD_DIR)/eco_routed.odb
set left [expr {[llength $waiting] - $spliced}]
puts "eco: $spliced nets spliced into eco_routed.odb with [llength $rewired] neighbours, $left nets left,\
  [expr {[clock seconds] - $start}] s"
if {$left} {
  set handle [open $reports/eco_route_pending.txt w]
  puts $handle $left
  close $handle
} else {
  file delete $reports/eco_route_pending.txt
}
