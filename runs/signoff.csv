name,figure,value
srv6_gateway-base,bench_cycles,22197
srv6_gateway-base,bench_headers_per_cycle,2
srv6_gateway-base,bench_latency_cycles,13
srv6_gateway-base,cell_area_um2,15115.9
srv6_gateway-base,core_area_um2,53190.2
srv6_gateway-base,die_area_um2,54608.5
srv6_gateway-base,excepted_endpoints,49302
srv6_gateway-base,exceptions,9
srv6_gateway-base,header_rate_g_per_s,2.69906
srv6_gateway-base,hold_slack_ns,0.00437
srv6_gateway-base,max_delays_ns,10.741
srv6_gateway-base,period_ns,0.741
srv6_gateway-base,power_mw,232.742
srv6_gateway-base,setup_slack_ns,0.04458
srv6_gateway-base,synth_cells,73080
srv6_gateway-base,timed_endpoints,132200
srv6_gateway-base,wire_length_um,1.15592e+06
srv6_gateway-base-eco1,bench_cycles,22197
srv6_gateway-base-eco1,bench_headers_per_cycle,2
srv6_gateway-base-eco1,bench_latency_cycles,13
srv6_gateway-base-eco1,cell_area_um2,15115.9
srv6_gateway-base-eco1,core_area_um2,53190.2
srv6_gateway-base-eco1,die_area_um2,54608.5
srv6_gateway-base-eco1,excepted_endpoints,49302
srv6_gateway-base-eco1,exceptions,9
srv6_gateway-base-eco1,header_rate_g_per_s,2.69906
srv6_gateway-base-eco1,hold_slack_ns,0.00437
srv6_gateway-base-eco1,max_delays_ns,10.741
srv6_gateway-base-eco1,period_ns,0.741
srv6_gateway-base-eco1,power_mw,232.759
srv6_gateway-base-eco1,setup_slack_ns,0.032621
srv6_gateway-base-eco1,synth_cells,72584
srv6_gateway-base-eco1,timed_endpoints,132200
srv6_gateway-base-eco1,wire_length_um,1.15961e+06
srv6_gateway-final,bench_cycles,22197
srv6_gateway-final,bench_headers_per_cycle,2
srv6_gateway-final,bench_latency_cycles,13
srv6_gateway-final,cell_area_um2,16044.7
srv6_gateway-final,core_area_um2,53190.2
srv6_gateway-final,die_area_um2,54608.5
srv6_gateway-final,excepted_endpoints,50554
srv6_gateway-final,exceptions,9
srv6_gateway-final,header_rate_g_per_s,2.69906
srv6_gateway-final,hold_slack_ns,0.008444
srv6_gateway-final,max_delays_ns,10.741
srv6_gateway-final,period_ns,0.741
srv6_gateway-final,power_mw,232.85
srv6_gateway-final,setup_slack_ns,0.072112
srv6_gateway-final,synth_cells,77868
srv6_gateway-final,timed_endpoints,135302
srv6_gateway-final,wire_length_um,1.20104e+06
srv6_gateway-final-eco1,bench_cycles,22197
srv6_gateway-final-eco1,bench_headers_per_cycle,2
srv6_gateway-final-eco1,bench_latency_cycles,13
srv6_gateway-final-eco1,cell_area_um2,16044.7
srv6_gateway-final-eco1,core_area_um2,53190.2
srv6_gateway-final-eco1,die_area_um2,54608.5
srv6_gateway-final-eco1,excepted_endpoints,50554
srv6_gateway-final-eco1,exceptions,9
srv6_gateway-final-eco1,header_rate_g_per_s,2.69906
srv6_gateway-final-eco1,hold_slack_ns,0.008445
srv6_gateway-final-eco1,max_delays_ns,10.741
srv6_gateway-final-eco1,period_ns,0.741
srv6_gateway-final-eco1,power_mw,232.87
srv6_gateway-final-eco1,setup_slack_ns,0.00254
srv6_gateway-final-eco1,synth_cells,77765
srv6_gateway-final-eco1,timed_endpoints,135302
srv6_gateway-final-eco1,wire_length_um,1.20492e+06
