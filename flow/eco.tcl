source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/reports.tcl

# One repair of the routed layout, in one corner and one mode, on the parasitics that the extraction
# session before it wrote. Only the corner named in CORNER is loaded, so that axi_clk has that
# corner's latency, as in sign-off. The database is never written after extract_parasitics in the
# same session, because OpenRCX changes the wires and the route of such a database ends with over a
# million markers.
load_checkpoint $::env(ECO_INPUT)
set mode $::env(ECO_MODE)
set repair $::env(ECO_REPAIR)

set ::clock_tree_built 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# parasitics
# Nets that an earlier session touched have no wires yet, and the extraction leaves them out. A
# second SPEF gives them the placement estimate, since estimate_parasitics after read_spef would
# replace the extracted nets as well. The resizer estimates its own new nets the same way.
set unwired $::env(BUILD_DIR)/$::env(ECO_OUTPUT)_unwired
set names {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend names [$net getName]
  }
}
set handle [open $unwired.txt w]
puts -nonewline $handle [join [lsort $names] \n]
close $handle
estimate_parasitics -placement -spef_file $unwired.estimate.spef
if {[llength $names]} {
  exec python3 scripts/spef_subset.py $unwired.estimate.spef $unwired.txt $unwired.spef
}
puts "eco: [llength $names] nets without wires, timed on the placement estimate"

proc read_parasitics {} {
  global names unwired
  read_spef $::env(BUILD_DIR)/$::env(ECO_INPUT).spef
  if {[llength $names]} {
    read_spef $unwired.spef
  }
}

# The constraints take their port reference registers from the clock arrivals as they are read,
# so the parasitics come first, as in sign-off. They are read again after the constraints' loads.
read_parasitics
read_constraints constraints/$mode.sdc
read_parasitics

# routing resources, as at global route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT_LOWEST)
set_macro_extension 2

# Instances and connections before repair, so that the nets it touches can be found afterwards.
# The kit's flavours of a cell differ only in their implant layers, so a Vt swap keeps the wires.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [regsub {_(R|L|SL)$} [[$inst getMaster] getName] ""]
      lappend terms [$inst getName]/[[$iterm getMTerm] getName]/$master/[$inst getLocation]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $terms]
  }
  return $signatures
}

set before [net_signatures]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
report_corner
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# repair
# The resizer edits the netlist only inside an incremental global route: without one, a pin swap
# or a flavour swap crashes in the router's net callback.
set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
global_route -start_incremental
if {$repair eq "vt_swap"} {
  # The swap would take a hold delay cell for a faster buffer, which undoes the hold repair.
  set delay_cells [get_cells -filter "ref_name =~ HB*"]
  set_dont_touch $delay_cells
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp
  unset_dont_touch $delay_cells
} else {
  repair_session $repair
}

# Only the added and resized cells are legalized. The others are locked meanwhile, so that no
# routed net moves. A flavour swap keeps the footprint and needs no legalization, which would
# move such cells away from their neighbours for the padding.
if {$repair ne "vt_swap"} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  set_placement_padding -global -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# The touched nets lose their wires, so that the detailed route draws them again.
set after [net_signatures]
set touched {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend touched $name
}
puts "eco: [llength $touched] nets to route again"
if {$repair eq "vt_swap" && [llength $touched]} {
  foreach name $touched {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : "none"}]
    puts "eco: $name\n  before: $old\n  after: [dict get $after $name]"
  }
  utl::error FLW 33 "the flavour swap changed [llength $touched] nets, which have no route after this session"
}
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/congestion_$::env(ECO_OUTPUT).rpt
global_connect
check_supplies

report_corner
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
if {$repair ne "vt_swap"} {
  write_db $::env(BUILD_DIR)/$::env(ECO_OUTPUT).odb
  exit
}

# The incremental route takes the wires off every net of a swapped cell. The swaps are therefore
# made again on a copy of the routed database that no tool is attached to, and the copy is written.
set copy [odb::dbDatabase_create]
odb::read_db $copy $::env(BUILD_DIR)/$::env(ECO_INPUT).odb
set block [[$copy getChip] getBlock]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $masters [$inst getName]] || [dict get $masters [$inst getName]] eq $master} continue
  [$block findInst [$inst getName]] swapMaster [$copy findMaster $master]
  incr swapped
}
set kept 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr kept
  }
}
if {$kept != $wired} {
  utl::error FLW 34 "the flavour swap left $kept nets with wires, against $wired before it"
}
puts "eco: $swapped cells swapped, $kept nets keep their wires"
odb::write_db $copy $::env(BUILD_DIR)/$::env(ECO_OUTPUT).odb
