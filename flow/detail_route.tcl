source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/checks.tcl

load_checkpoint global_route
if {![grt::have_routes]} {
  utl::error FLW 30 "global_route.odb holds no global routes"
}

detailed_route -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 5 -verbose 1

check_antennas
write_db $::env(BUILD_DIR)/detail_route.odb
