name,figure,value
packetizer,bench_ingress_mbps,5120
packetizer,bench_link_payload_mbps,5898
packetizer,cell_area_um2,575398
packetizer,core_area_um2,2.76541e+06
packetizer,die_area_um2,2.81727e+06
packetizer,excepted_endpoints,1464
packetizer,exceptions,21
packetizer,hold_slack_ns,0.072946
packetizer,max_delays_ns,52.5
packetizer,period_ns,12.5
packetizer,power_mw,101.29
packetizer,setup_slack_ns,0.163327
packetizer,synth_cells,42189
packetizer,timed_endpoints,39683
packetizer,wire_length_um,3.21783e+06
packetizer-eco1,bench_ingress_mbps,5120
packetizer-eco1,bench_link_payload_mbps,5898
packetizer-eco1,cell_area_um2,576417
packetizer-eco1,core_area_um2,2.76541e+06
packetizer-eco1,die_area_um2,2.81727e+06
packetizer-eco1,excepted_endpoints,1464
packetizer-eco1,exceptions,21
packetizer-eco1,hold_slack_ns,0.072237
packetizer-eco1,max_delays_ns,52.5
packetizer-eco1,period_ns,12.5
packetizer-eco1,power_mw,101.324
packetizer-eco1,setup_slack_ns,0.149862
packetizer-eco1,synth_cells,41929
packetizer-eco1,timed_endpoints,39698
packetizer-eco1,wire_length_um,3.22949e+06
packetizer-eco2,bench_ingress_mbps,5120
packetizer-eco2,bench_link_payload_mbps,5898
packetizer-eco2,cell_area_um2,576654
packetizer-eco2,core_area_um2,2.76541e+06
packetizer-eco2,die_area_um2,2.81727e+06
packetizer-eco2,excepted_endpoints,1465
packetizer-eco2,exceptions,21
packetizer-eco2,hold_slack_ns,0.073975
packetizer-eco2,max_delays_ns,52.5
packetizer-eco2,period_ns,12.5
packetizer-eco2,power_mw,101.347
packetizer-eco2,setup_slack_ns,0.149891
packetizer-eco2,synth_cells,41993
packetizer-eco2,timed_endpoints,39711
packetizer-eco2,wire_length_um,3.2343e+06
