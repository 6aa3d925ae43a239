source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/checks.tcl

# The repair sessions have legalized their cells and routed the touched nets globally, so only
# the nets without wires are drawn here. The others keep their wires.
load_checkpoint $::env(ECO_INPUT)
if {![grt::have_routes]} {
  utl::error FLW 31 "$::env(ECO_INPUT).odb holds no global routes"
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# cut wires over pins
# The detailed route can leave a wire cut in two at a worker edge that lies over a pin of the
# same net, one piece ending flush at the cut. Read back, that end takes the pin into a repair
# worker that may hold none of its access points (DRT-1231), so the two pieces are joined here.
proc wire_items {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch [lindex {path junction short vwire point point block_via via rect iterm bterm rule} $op] {
      path {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set previous {}
        lappend items [list path $layer [$decoder getWireType] {} {}]
      }
      rule {
        set width [[$decoder getRule] getWidth]
        if {[lindex $items end 0] eq "path"} {
          lset items end 3 [$decoder getRule]
        }
      }
      point {
        if {$op == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set extension {}
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        set shape {}
        set end [expr {$extension eq "" ? $width / 2 : $extension}]
        if {[llength $previous]} {
          lassign $previous x0 y0 end0
          if {$x0 > $x || $y0 > $y} {
            lassign [list $x $y $end $x0 $y0 $end0] x0 y0 end0 x1 y1 end1
          } else {
            lassign [list $x $y $end] x1 y1 end1
          }
          set half [expr {$width / 2}]
          if {$y0 == $y1} {
            set shape [list [$layer getName] [expr {$x0 - $end0}] [expr {$y0 - $half}] [expr {$x1 + $end1}] [expr {$y1 + $half}]]
          } else {
            set shape [list [$layer getName] [expr {$x0 - $half}] [expr {$y0 - $end0}] [expr {$x1 + $half}] [expr {$y1 + $end1}]]
          }
        }
        set previous [list $x $y $end]
        lappend items [list point $x $y $extension $shape]
      }
      via {
        set via [$decoder getTechVia]
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set previous [list $x $y [expr {$width / 2}]]
        lappend items [list via $via [list [$via getName] $x $y]]
      }
      rect {
        set offsets [lmap k {0 1 2 3} {$wire getData [expr {[$decoder getJunctionId] + $k}]}]
        lassign $offsets x0 y0 x1 y1
        lappend items [list rect {*}$offsets [list [$layer getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]]
      }
      default {
        lappend items [list other $op [list opcode $op]]
      }
    }
  }
  return $items
}

set joins 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set items [wire_items $wire]

  # straight paths by end point
  set ends [dict create]
  for {set i 0} {$i < [llength $items]} {incr i} {
    if {[lindex $items $i 0] ne "path" || [lindex $items $i 3] ne "" || [lindex $items $i+1 0] ne "point"
        || [lindex $items $i+2 0] ne "point" || [lindex $items $i+3 0] ni {path {}}} {
      continue
    }
    lassign [lindex $items $i+1] - x0 y0 end0
    lassign [lindex $items $i+2] - x1 y1 end1
    dict lappend ends [list [lindex $items $i 1] $x0 $y0] [list $i $end0 $x1 $y1 $end1]
    dict lappend ends [list [lindex $items $i 1] $x1 $y1] [list $i $end1 $x0 $y0 $end0]
  }

  # collinear pairs meeting over a pin
  set replace [dict create]
  set expected [lmap item $items {lindex $item end}]
  dict for {point paths} $ends {
    lassign $point layer x y
    lassign $paths first second
    lassign $first i cut_i x_i y_i end_i
    lassign $second j cut_j x_j y_j end_j
    if {[llength $paths] != 2 || $i == $j || [dict exists $replace $i] || [dict exists $replace $j]
        || ($cut_i ne "0" && $cut_j ne "0")} {
      continue
    }
    if {!($x_i == $x && $x_j == $x && ($y_i - $y) * ($y_j - $y) < 0)
        && !($y_i == $y && $y_j == $y && ($x_i - $x) * ($x_j - $x) < 0)} {
      continue
    }
    set pin {}
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer box
        if {$pin_layer eq $layer && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          set pin [$iterm getName]
        }
      }
    }
    if {$pin eq ""} {
      continue
    }
    dict set replace $i [list [lindex $items $i] [list point $x_i $y_i $end_i {}] [list point $x_j $y_j $end_j {}]]
    dict set replace $j {}
    lassign [lindex $items $i+2 end] name x0 y0 x1 y1
    lassign [lindex $items $j+2 end] - u0 v0 u1 v1
    lset expected $i+2 [list $name [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
    lset expected $j+2 {}
    puts "eco: [$net getName] joined on $name at ($x $y) over $pin"
    incr joins
  }
  if {![dict size $replace]} {
    continue
  }

  # rewrite and compare
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  for {set i 0} {$i < [llength $items]} {incr i} {
    set rewritten [list [lindex $items $i]]
    if {[dict exists $replace $i]} {
      set rewritten [dict get $replace $i]
      incr i 2
    }
    foreach item $rewritten {
      set values [lrange $item 1 end-1]
      switch [lindex $item 0] {
        path {
          lassign $values layer type rule
          if {$rule eq ""} {
            $encoder newPath $layer $type
          } else {
            $encoder newPath $layer $type $rule
          }
        }
        point {
          lassign $values x y extension
          $encoder addPoint $x $y {*}$extension
        }
        via { $encoder addTechVia {*}$values }
        rect { $encoder addRect {*}$values }
        default {
          utl::error FLW 64 "[$net getName]: wire opcode $values cannot be copied"
        }
      }
    }
  }
  $encoder end
  set shapes [lsort [lsearch -all -inline -not [lmap item [wire_items $wire] {lindex $item end}] {}]]
  foreach shape $shapes wanted [lsort [lsearch -all -inline -not $expected {}]] {
    if {$shape ne $wanted} {
      utl::error FLW 65 "[$net getName]: joined wire has {$shape} where {$wanted} was expected"
    }
  }
}
puts "eco: $joins cut wires joined over pins"

# An iteration can rip up a net that no session touched and then find no access point on one of
# its pins (DRT-1231), since the router takes the pins of routed nets as they are. Such a net
# loses its wires too, and the route starts again in a new session.
set no_access $::env(BUILD_DIR)/reports/eco_route_no_access.txt
if {[file exists $no_access]} {
  set handle [open $no_access]
  set pins [split [string trim [read $handle]] \n]
  close $handle
  foreach pin $pins {
    regexp {^(.*)/([^/]+)$} $pin -> instance terminal
    set iterm [[[ord::get_db_block] findInst $instance] findITerm $terminal]
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: [$net getName] routed again for $pin"
  }
}

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets to route"

utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $::env(BUILD_DIR)/reports/eco_route_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 1 -verbose 1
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
  utl::error FLW 32 "pins without access point, listed in $no_access for the next attempt"
}
check_antennas
write_db $::env(BUILD_DIR)/eco_routed.odb
