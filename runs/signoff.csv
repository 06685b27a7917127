name,figure,value
packetizer,bench_ingress_mbps,5120
packetizer,bench_link_payload_mbps,5898
packetizer,cell_area_um2,577720
packetizer,core_area_um2,2.76541e+06
packetizer,die_area_um2,2.81727e+06
packetizer,excepted_endpoints,1364
packetizer,exceptions,21
packetizer,hold_slack_ns,0.084681
packetizer,max_delays_ns,52.5
packetizer,period_ns,12.5
packetizer,power_mw,102.434
packetizer,setup_slack_ns,-0.366471
packetizer,synth_cells,42189
packetizer,timed_endpoints,39583
packetizer,wire_length_um,3.35232e+06
packetizer-eco1,bench_ingress_mbps,5120
packetizer-eco1,bench_link_payload_mbps,5898
packetizer-eco1,cell_area_um2,578880
packetizer-eco1,core_area_um2,2.76541e+06
packetizer-eco1,die_area_um2,2.81727e+06
packetizer-eco1,excepted_endpoints,1364
packetizer-eco1,exceptions,21
packetizer-eco1,hold_slack_ns,0.084681
packetizer-eco1,max_delays_ns,52.5
packetizer-eco1,period_ns,12.5
packetizer-eco1,power_mw,102.508
packetizer-eco1,setup_slack_ns,-0.406606
packetizer-eco1,synth_cells,41929
packetizer-eco1,timed_endpoints,39598
packetizer-eco1,wire_length_um,3.36681e+06
packetizer-eco2,bench_ingress_mbps,5120
packetizer-eco2,bench_link_payload_mbps,5898
packetizer-eco2,cell_area_um2,579028
packetizer-eco2,core_area_um2,2.76541e+06
packetizer-eco2,die_area_um2,2.81727e+06
packetizer-eco2,excepted_endpoints,1365
packetizer-eco2,exceptions,21
packetizer-eco2,hold_slack_ns,0.084681
packetizer-eco2,max_delays_ns,52.5
packetizer-eco2,period_ns,12.5
packetizer-eco2,power_mw,102.512
packetizer-eco2,setup_slack_ns,-0.399639
packetizer-eco2,synth_cells,42079
packetizer-eco2,timed_endpoints,39607
packetizer-eco2,wire_length_um,3.37009e+06
