source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/eco_wires.tcl

# The routed database is held to the input of the route: every net that had wires keeps them
# word for word unless the route lists it as routed again beside a new wire, every net without
# wires has them now, every net with new wires joins all of its pins, and the router's own
# checker finds no marker on a net with new wires with every other net in place.
load_checkpoint eco_routed
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set start [clock seconds]
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(BUILD_DIR)/$::env(ECO_INPUT).odb
set input [[$reference getChip] getBlock]

# wires
set listed [dict create]
if {[file exists $reports/eco_route_rerouted.txt]} {
  set handle [open $reports/eco_route_rerouted.txt]
  foreach line [split [string trim [read $handle]] \n] {
    regexp {^(\S+) (\S+)$} $line -> pass name
    dict set listed $name $pass
  }
  close $handle
}
set rerouted {}
set kept 0
set changed {}
set routed {}
set missing {}
foreach before [$input getNets] {
  set net [$block findNet [$before getName]]
  if {$net eq "NULL"} {
    utl::error FLW 47 "[$before getName] is missing from eco_routed.odb"
  }
  set old [$before getWire]
  set new [$net getWire]
  if {$old eq "NULL"} {
    if {$new ne "NULL"} {
      lappend routed $net
    } elseif {![$before isSpecial] && [llength [$before getITerms]] + [llength [$before getBTerms]] > 1} {
      lappend missing [$net getName]
    }
    continue
  }
  set same [expr {$new ne "NULL" && [$old length] == [$new length]}]
  for {set i 0} {$same && $i < [$old length]} {incr i} {
    set same [expr {[$old getOpcode $i] == [$new getOpcode $i] && [$old getData $i] == [$new getData $i]}]
  }
  if {$same} {
    incr kept
  } elseif {$new eq "NULL"} {
    lappend missing [$net getName]
  } elseif {[dict exists $listed [$net getName]]} {
    lappend rerouted $net
  } else {
    lappend changed [$net getName]
  }
}
puts "eco check: $kept nets keep their wires, [llength $changed] changed unlisted, [llength $routed] routed,\
  [llength $rerouted] untouched nets routed again, [llength $missing] without wires"
foreach name [lrange $changed 0 19] {
  puts "eco check: wires changed on $name"
}
foreach name [lrange $missing 0 19] {
  puts "eco check: no wires on $name"
}

# connectivity
set open {}
foreach net [concat $routed $rerouted] {
  set pieces [net_pieces $net]
  if {$pieces != 1} {
    lappend open [$net getName]
    puts "eco check: [$net getName] is in $pieces pieces"
  }
}
puts "eco check: [expr {[llength $routed] + [llength $rerouted] - [llength $open]}] nets with new wires join all their pins,\
  [llength $open] do not, [expr {[clock seconds] - $start}] s"

# markers
# The checker runs in tiles of 20 um, since its memory grows much faster than the area of its
# box, and only over the tiles within 1 um of a point of a new wire. A marker that straddles two
# tiles is counted once.
set tile [$block micronsToDbu 20.0]
set margin [$block micronsToDbu 1.0]
set tiles [dict create]
set names [dict create]
foreach net [concat $routed $rerouted] {
  dict set names [$net getName] 1
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != 12} {
    if {$op != 4 && $op != 5} continue
    lassign [$decoder getPoint] x y
    for {set i [expr {($x - $margin) / $tile}]} {$i <= ($x + $margin) / $tile} {incr i} {
      for {set j [expr {($y - $margin) / $tile}]} {$j <= ($y + $margin) / $tile} {incr j} {
        dict set tiles "$i $j" 1
      }
    }
  }
}
set markers [dict create]
set report $reports/eco_route_check.rpt
set tile_report $reports/eco_route_check_tile.rpt
close [open $report w]
foreach key [lsort -dictionary [dict keys $tiles]] {
  lassign $key i j
  drt::check_drc -output_file $tile_report \
    -box [list [expr {$i * $tile}] [expr {$j * $tile}] [expr {($i + 1) * $tile}] [expr {($j + 1) * $tile}]]
  set handle [open $tile_report]
  set text [read $handle]
  close $handle
  foreach {marker type sources box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*(bbox[^\n]*)} $text] {
    dict set markers "$type\n$sources\n$box" 1
  }
}
set again [dict create]
foreach net $rerouted {
  dict set again [$net getName] 1
}
set handle [open $report a]
set on_routed 0
set on_rerouted 0
set types [dict create]
foreach marker [dict keys $markers] {
  lassign [split $marker \n] type sources box
  set hit 0
  set neighbour 0
  foreach source [split $sources " "] {
    set name [string range $source 4 end]
    if {[string match net:* $source] && [dict exists $names $name]} {
      set hit 1
      set neighbour [expr {$neighbour || [dict exists $again $name]}]
    }
  }
  incr on_routed $hit
  incr on_rerouted $neighbour
  if {$hit} {
    dict incr types $type
  }
  puts $handle "violation type: $type\n\tsrcs: $sources\n\t$box\n\troutecheck: [expr {$hit ? "net with new wires" : "untouched nets"}]"
}
close $handle
file delete $tile_report
puts "eco check: [dict size $tiles] tiles of 20 um, [dict size $markers] markers, $on_routed on nets with new wires\
  ($on_rerouted on untouched nets routed again), [expr {[clock seconds] - $start}] s"
dict for {type count} $types {
  puts "eco check: $count $type on nets with new wires"
}

if {[llength $changed] || [llength $missing] || [llength $open] || $on_routed} {
  utl::error FLW 48 "[llength $changed] nets with unlisted changes, [llength $missing] without wires, [llength $open] in pieces,\
    $on_routed markers on nets with new wires (listed in $report)"
}
