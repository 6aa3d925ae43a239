source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/reports.tcl

load_checkpoint clock_tree

# Port budgets follow the built tree: with clock_tree_built set, the constraints count them from
# the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
report_setup

# setup at the slow corner
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

# hold at the fast corner
repair_hold

# legal placement
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_setup
report_hold
write_db $::env(BUILD_DIR)/timing_repair.odb
