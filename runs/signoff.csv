name,figure,value
bromyard_tq,bench_cycles,39392
bromyard_tq,bench_leaf16_cycles,1312
bromyard_tq,bench_leaf16_dense_cycles,1525
bromyard_tq,bench_traffic_end_ns,34936
bromyard_tq,bench_traffic_start_ns,79
bromyard_tq,cell_area_um2,18109.1
bromyard_tq,core_area_um2,43661.8
bromyard_tq,die_area_um2,45512.4
bromyard_tq,excepted_endpoints,0
bromyard_tq,exceptions,2
bromyard_tq,hold_slack_ns,0.00562
bromyard_tq,period_ns,0.889
bromyard_tq,power_mw,53.938
bromyard_tq,setup_slack_ns,0.006626
bromyard_tq,synth_cells,115458
bromyard_tq,timed_endpoints,76418
bromyard_tq,wire_length_um,743736
