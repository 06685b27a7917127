name,figure,value
packetizer,bench_ingress_mbps,5120
packetizer,bench_link_payload_mbps,5898
packetizer,cell_area_um2,576256
packetizer,core_area_um2,2.76541e+06
packetizer,die_area_um2,2.81727e+06
packetizer,excepted_endpoints,1449
packetizer,exceptions,21
packetizer,hold_slack_ns,0.046859
packetizer,max_delays_ns,52.5
packetizer,period_ns,12.5
packetizer,power_mw,100.586
packetizer,setup_slack_ns,0.072411
packetizer,synth_cells,42194
packetizer,timed_endpoints,39866
packetizer,wire_length_um,3.29382e+06
packetizer-eco1,bench_ingress_mbps,5120
packetizer-eco1,bench_link_payload_mbps,5898
packetizer-eco1,cell_area_um2,577302
packetizer-eco1,core_area_um2,2.76541e+06
packetizer-eco1,die_area_um2,2.81727e+06
packetizer-eco1,excepted_endpoints,1449
packetizer-eco1,exceptions,21
packetizer-eco1,hold_slack_ns,0.046724
packetizer-eco1,max_delays_ns,52.5
packetizer-eco1,period_ns,12.5
packetizer-eco1,power_mw,100.638
packetizer-eco1,setup_slack_ns,-0.519575
packetizer-eco1,synth_cells,41645
packetizer-eco1,timed_endpoints,39881
packetizer-eco1,wire_length_um,3.30473e+06
packetizer-eco2,bench_ingress_mbps,5120
packetizer-eco2,bench_link_payload_mbps,5898
packetizer-eco2,cell_area_um2,577566
packetizer-eco2,core_area_um2,2.76541e+06
packetizer-eco2,die_area_um2,2.81727e+06
packetizer-eco2,excepted_endpoints,1450
packetizer-eco2,exceptions,21
packetizer-eco2,hold_slack_ns,0.046724
packetizer-eco2,max_delays_ns,52.5
packetizer-eco2,period_ns,12.5
packetizer-eco2,power_mw,100.658
packetizer-eco2,setup_slack_ns,-0.521712
packetizer-eco2,synth_cells,41801
packetizer-eco2,timed_endpoints,39894
packetizer-eco2,wire_length_um,3.30956e+06
