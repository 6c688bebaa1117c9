name,figure,value
jasmine_csid,bench_cycles,10251
jasmine_csid,bench_descriptor_latency,6
jasmine_csid,bench_lanes,4
jasmine_csid,bench_rate_l2_cycles,10500
jasmine_csid,bench_rate_l6_cycles,10500
jasmine_csid,bench_vector_cycles,60
jasmine_csid,cell_area_um2,15831.5
jasmine_csid,core_area_um2,33591.7
jasmine_csid,die_area_um2,34437.4
jasmine_csid,excepted_endpoints,1176
jasmine_csid,exceptions,10
jasmine_csid,hold_slack_ns,0.005887
jasmine_csid,max_delays_ns,4.664
jasmine_csid,period_ns,0.888
jasmine_csid,power_mw,112.967
jasmine_csid,setup_slack_ns,0.029274
jasmine_csid,synth_cells,90307
jasmine_csid,timed_endpoints,61395
jasmine_csid,vector_lane_cycles,240
jasmine_csid,wire_length_um,556441
jasmine_csid_eco_a,bench_cycles,10251
jasmine_csid_eco_a,bench_descriptor_latency,6
jasmine_csid_eco_a,bench_lanes,4
jasmine_csid_eco_a,bench_rate_l2_cycles,10500
jasmine_csid_eco_a,bench_rate_l6_cycles,10500
jasmine_csid_eco_a,bench_vector_cycles,60
jasmine_csid_eco_a,cell_area_um2,15831.5
jasmine_csid_eco_a,core_area_um2,33591.7
jasmine_csid_eco_a,die_area_um2,34437.4
jasmine_csid_eco_a,excepted_endpoints,1176
jasmine_csid_eco_a,exceptions,10
jasmine_csid_eco_a,hold_slack_ns,0.005021
jasmine_csid_eco_a,max_delays_ns,4.664
jasmine_csid_eco_a,period_ns,0.888
jasmine_csid_eco_a,power_mw,112.98
jasmine_csid_eco_a,setup_slack_ns,0.028995
jasmine_csid_eco_a,synth_cells,88783
jasmine_csid_eco_a,timed_endpoints,61395
jasmine_csid_eco_a,vector_lane_cycles,240
jasmine_csid_eco_a,wire_length_um,557612
jasmine_csid_eco_b,bench_cycles,10251
jasmine_csid_eco_b,bench_descriptor_latency,6
jasmine_csid_eco_b,bench_lanes,4
jasmine_csid_eco_b,bench_rate_l2_cycles,10500
jasmine_csid_eco_b,bench_rate_l6_cycles,10500
jasmine_csid_eco_b,bench_vector_cycles,60
jasmine_csid_eco_b,cell_area_um2,15831.5
jasmine_csid_eco_b,core_area_um2,33591.7
jasmine_csid_eco_b,die_area_um2,34437.4
jasmine_csid_eco_b,excepted_endpoints,1184
jasmine_csid_eco_b,exceptions,10
jasmine_csid_eco_b,hold_slack_ns,0.00569
jasmine_csid_eco_b,max_delays_ns,4.664
jasmine_csid_eco_b,period_ns,0.888
jasmine_csid_eco_b,power_mw,112.981
jasmine_csid_eco_b,setup_slack_ns,0.030235
jasmine_csid_eco_b,synth_cells,89035
jasmine_csid_eco_b,timed_endpoints,61411
jasmine_csid_eco_b,vector_lane_cycles,240
jasmine_csid_eco_b,wire_length_um,559146
