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

# Hold is repaired at the fast corner with two changes to the constraints, so it comes last in a
# session. With both corners loaded, OpenSTA gives axi_clk the slow corner's latency at the fast
# corner as well, which shows hold misses that a one-corner analysis does not have, so the
# generated clock is taken out and its registers are timed on clk through their gate. Every path
# between the two domains spans one clk period either way. scan_enable is set free, so that the
# shift paths between neighbouring scan flops are repaired as well as the functional ones.
proc repair_hold {} {
  delete_generated_clock [get_clocks axi_clk]
  unset_case_analysis [get_ports scan_enable]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
