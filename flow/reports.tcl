# worst hold, which is at the fast corner, and the five worst endpoints there
proc report_hold {} {
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay min -scenes ff -group_path_count 5 -format end -digits 1
}

# the worst path of each group at both corners, in full
proc report_paths {} {
  report_checks -path_delay max -scenes ss -group_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes ff -group_path_count 1 -fields {slew cap fanout} -digits 1
}

# hold at the fast corner
# scan_enable is set free, so that the shift paths between neighbouring scan flops are repaired as
# well as the functional ones. With both corners loaded, OpenSTA gives axi_clk the slow corner's
# latency at the fast corner too, which shows hold misses into that domain that a one-corner
# analysis does not have. Repair therefore never trades setup for hold, so that these paths keep
# their setup slack.
proc repair_hold {} {
  unset_case_analysis [get_ports scan_enable]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set_case_analysis 0 [get_ports scan_enable]
}
