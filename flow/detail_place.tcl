source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/checks.tcl

load_checkpoint scan
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# port buffers
# buffer_ports passes over inputs held by case analysis, so scan_enable gets its own.
set vt_tag [string map {VT ""} [lindex $::env(VT_LIST) 0]]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$vt_tag
set block [ord::get_db_block]
set pin [[$block findBTerm scan_enable] getBBox]
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_$vt_tag -net scan_enable -buffer_name scan_enable_buffer \
  -net_name scan_enable_buffered -location [list [expr {[$pin xCenter] / double($dbu)}] [expr {[$pin yCenter] / double($dbu)}]]

# slew, capacitance and fanout
# repair_design passes over nets held by case analysis, so scan_enable is set free while it runs
# and its tree to every scan flop is built.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_enable]
repair_design
set_case_analysis 0 [get_ports scan_enable]

# legal placement
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose
global_connect

check_macros
check_supplies
check_constraints
estimate_parasitics -placement
report_setup
write_db $::env(BUILD_DIR)/place.odb
write_verilog $::env(BUILD_DIR)/place.v
