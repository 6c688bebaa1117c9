name,figure,value
jasmine_csid,bench_cycles,10251
jasmine_csid,bench_descriptor_latency,6
jasmine_csid,bench_lanes,4
jasmine_csid,bench_vector_cycles,60
jasmine_csid,cell_area_um2,15132.9
jasmine_csid,core_area_um2,33591.7
jasmine_csid,die_area_um2,34437.4
jasmine_csid,excepted_endpoints,1176
jasmine_csid,exceptions,10
jasmine_csid,hold_slack_ns,0.003143
jasmine_csid,max_delays_ns,4.664
jasmine_csid,period_ns,0.888
jasmine_csid,power_mw,110.831
jasmine_csid,setup_slack_ns,0.005757
jasmine_csid,synth_cells,91975
jasmine_csid,timed_endpoints,58411
jasmine_csid,vector_lane_cycles,240
jasmine_csid,wire_length_um,558906
jasmine_csid_eco_a,bench_cycles,10251
jasmine_csid_eco_a,bench_descriptor_latency,6
jasmine_csid_eco_a,bench_lanes,4
jasmine_csid_eco_a,bench_vector_cycles,60
jasmine_csid_eco_a,cell_area_um2,15132.9
jasmine_csid_eco_a,core_area_um2,33591.7
jasmine_csid_eco_a,die_area_um2,34437.4
jasmine_csid_eco_a,excepted_endpoints,1176
jasmine_csid_eco_a,exceptions,10
jasmine_csid_eco_a,hold_slack_ns,0.002101
jasmine_csid_eco_a,max_delays_ns,4.664
jasmine_csid_eco_a,period_ns,0.888
jasmine_csid_eco_a,power_mw,110.877
jasmine_csid_eco_a,setup_slack_ns,0.005894
jasmine_csid_eco_a,synth_cells,91496
jasmine_csid_eco_a,timed_endpoints,58411
jasmine_csid_eco_a,vector_lane_cycles,240
jasmine_csid_eco_a,wire_length_um,560003
jasmine_csid_eco_b,bench_cycles,10251
jasmine_csid_eco_b,bench_descriptor_latency,6
jasmine_csid_eco_b,bench_lanes,4
jasmine_csid_eco_b,bench_vector_cycles,60
jasmine_csid_eco_b,cell_area_um2,15132.9
jasmine_csid_eco_b,core_area_um2,33591.7
jasmine_csid_eco_b,die_area_um2,34437.4
jasmine_csid_eco_b,excepted_endpoints,1184
jasmine_csid_eco_b,exceptions,10
jasmine_csid_eco_b,hold_slack_ns,0.003751
jasmine_csid_eco_b,max_delays_ns,4.664
jasmine_csid_eco_b,period_ns,0.888
jasmine_csid_eco_b,power_mw,110.875
jasmine_csid_eco_b,setup_slack_ns,0.005853
jasmine_csid_eco_b,synth_cells,91727
jasmine_csid_eco_b,timed_endpoints,58427
jasmine_csid_eco_b,vector_lane_cycles,240
jasmine_csid_eco_b,wire_length_um,561696
