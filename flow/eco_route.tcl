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
