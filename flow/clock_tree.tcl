source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/checks.tcl

load_checkpoint place
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set vt_tag [string map {VT ""} [lindex $::env(VT_LIST) 0]]

# The tree builder balances the AXI4-Lite registers with the others only where it can trace clk
# through their gate, which the generated clock on the gate's output stops. That clock is left
# out while the tree is built, and the next stage reads the constraints whole.
delete_generated_clock [get_clocks axi_clk]

# clock wires
# The platform estimates clock wires at a lower layer's resistance than the layers that the
# trunks are routed on.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# The SRAM clock pins leave the tree while it is built, so that the tree builder does not
# balance them with the registers. They join it again below, ahead of the registers.
set srams [block_macros]
foreach inst $srams {
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} {
    utl::error FLW 20 "[$inst getName]/clk is not on clk"
  }
  $pin disconnect
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$vt_tag \
  -buf_list [list BUFx4_ASAP7_75t_$vt_tag BUFx8_ASAP7_75t_$vt_tag BUFx12f_ASAP7_75t_$vt_tag] \
  -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock pins
# Each SRAM clock pin joins the ungated tree net, of those driven within reach of the pin, whose
# arrival at the slow corner lies nearest the SRAM lead ahead of the mean register arrival. The
# SRAM inputs then meet their hold time without delay buffers, and the registered reads gain
# the same time.
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set total 0.0
dict for {pin corners} $latencies {
  set total [expr {$total + [dict get $corners ss]}]
}
set mean [expr {$total / [dict size $latencies]}]
set arrivals [lsort -real [lmap {pin corners} $latencies {dict get $corners ss}]]
puts [format "clock: %d registers, arrival %.1f to %.1f ps at ss" [llength $arrivals] \
  [expr {[lindex $arrivals 0] * 1e12}] [expr {[lindex $arrivals end] * 1e12}]]
set target [expr {$mean - $::env(SRAM_CLOCK_LEAD_PS) * 1e-12}]
puts [format "clock: mean register arrival %.1f ps at ss, SRAM target %.1f ps" [expr {$mean * 1e12}] [expr {$target * 1e12}]]

# a net fed from the clk port through buffers alone, with no clock gate on the way
proc ungated {net} {
  while {[$net getName] ne "clk"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![ungated $net]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set pin [lindex [get_pins [$driver getName]/[[$iterm getMTerm] getName]] 0]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrival clk ss]} continue
    lassign [$driver getLocation] x y
    lappend taps [list $net $x $y [dict get $arrival clk ss]]
  }
}
puts "clock: [llength $taps] ungated tree nets"

set reach [expr {$::env(SRAM_CLOCK_REACH_UM) * $dbu}]
foreach inst $srams {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]
  set best ""
  foreach tap $taps {
    lassign $tap net x y arrival
    if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} continue
    set error [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $net $error $arrival]
    }
  }
  if {$best eq ""} {
    utl::error FLW 21 "no clock tree net within reach of [$inst getName]/clk"
  }
  $pin connect [lindex $best 0]
  puts [format "clock: %s on %s, driver arrival %.1f ps" [$inst getName] [[lindex $best 0] getName] [expr {[lindex $best 2] * 1e12}]]
}

# legal placement of the tree buffers
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew -digits 1
report_setup
write_db $::env(BUILD_DIR)/clock_tree.odb
