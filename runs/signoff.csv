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
