source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/reports.tcl

load_checkpoint timing_repair
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)

# routing resources
# M2 carries the rails' neighbours and most pin access, so the router leaves it more room.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT_LOWEST)
set_macro_extension 2

pin_access
global_route -congestion_iterations 100 -congestion_report_file $::env(BUILD_DIR)/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_setup
report_hold

# repair on global-route parasitics
# The moved and added cells are legalized and only their nets are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_hold
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/congestion_repair.rpt
check_placement -verbose
global_connect
check_supplies

# antennas
repair_antennas
check_antennas

estimate_parasitics -global_routing
report_setup
report_hold
write_db $::env(BUILD_DIR)/global_route.odb
