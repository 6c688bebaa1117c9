name,figure,value
jasmine_csid,bench_cycles,10251
jasmine_csid,bench_descriptor_latency,6
jasmine_csid,bench_lanes,4
jasmine_csid,bench_vector_cycles,60
jasmine_csid,cell_area_um2,14836.1
jasmine_csid,core_area_um2,33591.7
jasmine_csid,die_area_um2,34437.4
jasmine_csid,excepted_endpoints,1176
jasmine_csid,exceptions,10
jasmine_csid,hold_slack_ns,0.004611
jasmine_csid,max_delays_ns,4.664
jasmine_csid,period_ns,0.888
jasmine_csid,power_mw,110.774
jasmine_csid,setup_slack_ns,0.018651
jasmine_csid,synth_cells,91975
jasmine_csid,timed_endpoints,58135
jasmine_csid,vector_lane_cycles,240
jasmine_csid,wire_length_um,549999
