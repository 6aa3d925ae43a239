name,figure,value
bromyard_tq,bench_cycles,23332
bromyard_tq,bench_leaf16_cycles,741
bromyard_tq,bench_leaf16_dense_cycles,1025
bromyard_tq,bench_traffic_end_ns,20663
bromyard_tq,bench_traffic_start_ns,79
bromyard_tq,cell_area_um2,21782.8
bromyard_tq,core_area_um2,48449.6
bromyard_tq,die_area_um2,50398
bromyard_tq,excepted_endpoints,0
bromyard_tq,exceptions,2
bromyard_tq,hold_slack_ns,-0.022113
bromyard_tq,period_ns,0.889
bromyard_tq,power_mw,95.5565
bromyard_tq,setup_slack_ns,-0.013336
bromyard_tq,synth_cells,142044
bromyard_tq,timed_endpoints,77090
bromyard_tq,wire_length_um,961522
