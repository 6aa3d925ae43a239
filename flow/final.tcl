source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/reports.tcl

load_checkpoint power_recovery

# net names
# Global placement and the repairs remove buffers, and a removed buffer takes one of its two
# net names with it. Among them are names that sign-off's rtl check needs to pair the RTL's
# registers with the netlist's (run 15). Each named net of the synthesis netlist that is
# gone gives its name to the net now at its first load pin that is not a buffer, where that net
# has only a generated name. Only names change: no cell, pin or wire.
proc restore_net_names {file report} {
  set block [ord::get_db_block]
  set restored 0
  set kept 0
  set ported 0
  set named 0
  set gone 0
  set stream [open $file r]
  while {[gets $stream line] >= 0} {
    # split, not list parsing, since the names hold escaped brackets
    lassign [split $line " "] name inst_name pin_name
    if {[$block findNet $name] ne "NULL"} {
      incr kept
      continue
    }
    # A port's name stays with the port. Given to an inner net, it makes the written netlist drive
    # the port twice, through its output buffer and from that net.
    if {[$block findBTerm $name] ne "NULL"} {
      incr ported
      continue
    }
    set inst [$block findInst $inst_name]
    set net NULL
    if {$inst ne "NULL"} {
      set net [[$inst findITerm $pin_name] getNet]
    }
    if {$net eq "NULL"} {
      incr gone
      continue
    }
    if {![regexp {^((.*/)?_[0-9]+_|net[0-9]+)$} [$net getName]]} {
      incr named
      continue
    }
    $net rename $name
    incr restored
  }
  close $stream
  set summary "net names: $restored given back, $kept kept, $ported kept by their port,\
    $named gone with a net that has another name, $gone without their load pin"
  puts $summary
  set out [open $report w]
  puts $out $summary
  close $out
}
# port nets
# The repair in global placement can buffer a port's net and leave the port's name on the driver's
# side (s_axi_wready in run 18). The written netlist then drives the port from that inner net as
# well as from its output buffer, so the inner net takes another name.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set inner [$block findNet $name]
  if {$net eq "NULL" || $inner eq "NULL" || $inner eq $net} continue
  set suffix 0
  while {[$block findNet ${name}_driver$suffix] ne "NULL"} {
    incr suffix
  }
  $inner rename ${name}_driver$suffix
  puts "port nets: $name keeps its port, the inner net of that name is now ${name}_driver$suffix"
}

restore_net_names $::env(BUILD_DIR)/net_names.txt $::env(BUILD_DIR)/reports/final_net_names.txt

# fill
# Each flavour's rows take its own fillers, since the implant must match. Decap cells are left
# out, because after routing they can break spacing to the wires.
set fillers {}
foreach vt $::env(VT_LIST) {
  set vt_tag [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$vt_tag FILLERxp5_ASAP7_75t_$vt_tag
}
filler_placement $fillers
global_connect
check_placement -verbose
check_macros
check_supplies

# views
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells [list FILLER* TAPCELL* DECAP*] $::env(BUILD_DIR)/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef

# timing on the extracted layout
# The constraints take their port reference registers from the clock arrivals as they are read,
# so the SPEF comes first, and it is read again after the constraints' loads.
set ::clock_tree_built 1
read_spef $::env(BUILD_DIR)/final.spef
read_constraints $::env(SDC_FILE)
read_spef $::env(BUILD_DIR)/final.spef
report_setup
report_hold
report_paths
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
