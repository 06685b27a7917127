name,figure,value
packetizer,bench_ingress_mbps,5120
packetizer,bench_link_payload_mbps,5898
packetizer,cell_area_um2,575406
packetizer,core_area_um2,2.76541e+06
packetizer,die_area_um2,2.81727e+06
packetizer,excepted_endpoints,1464
packetizer,exceptions,21
packetizer,hold_slack_ns,0.072569
packetizer,max_delays_ns,52.5
packetizer,period_ns,12.5
packetizer,power_mw,101.292
packetizer,setup_slack_ns,0.16416
packetizer,synth_cells,42189
packetizer,timed_endpoints,39683
packetizer,wire_length_um,3.21847e+06
packetizer-eco1,bench_ingress_mbps,5120
packetizer-eco1,bench_link_payload_mbps,5898
packetizer-eco1,cell_area_um2,576424
packetizer-eco1,core_area_um2,2.76541e+06
packetizer-eco1,die_area_um2,2.81727e+06
packetizer-eco1,excepted_endpoints,1464
packetizer-eco1,exceptions,21
packetizer-eco1,hold_slack_ns,0.071939
packetizer-eco1,max_delays_ns,52.5
packetizer-eco1,period_ns,12.5
packetizer-eco1,power_mw,101.326
packetizer-eco1,setup_slack_ns,0.149623
packetizer-eco1,synth_cells,41929
packetizer-eco1,timed_endpoints,39698
packetizer-eco1,wire_length_um,3.23029e+06
packetizer-eco2,bench_ingress_mbps,5120
packetizer-eco2,bench_link_payload_mbps,5898
packetizer-eco2,cell_area_um2,576667
packetizer-eco2,core_area_um2,2.76541e+06
packetizer-eco2,die_area_um2,2.81727e+06
packetizer-eco2,excepted_endpoints,1465
packetizer-eco2,exceptions,21
packetizer-eco2,hold_slack_ns,0.073597
packetizer-eco2,max_delays_ns,52.5
packetizer-eco2,period_ns,12.5
packetizer-eco2,power_mw,101.348
packetizer-eco2,setup_slack_ns,0.149649
packetizer-eco2,synth_cells,41993
packetizer-eco2,timed_endpoints,39711
packetizer-eco2,wire_length_um,3.23488e+06
