name,figure,value
packetizer,bench_ingress_mbps,5120
packetizer,bench_link_payload_mbps,5898
packetizer,cell_area_um2,574868
packetizer,core_area_um2,2.76541e+06
packetizer,die_area_um2,2.81727e+06
packetizer,excepted_endpoints,1448
packetizer,exceptions,21
packetizer,hold_slack_ns,0.103167
packetizer,max_delays_ns,52.5
packetizer,period_ns,12.5
packetizer,power_mw,103.138
packetizer,setup_slack_ns,0.139915
packetizer,synth_cells,42189
packetizer,timed_endpoints,39667
packetizer,wire_length_um,3.14824e+06
packetizer-eco1,bench_ingress_mbps,5120
packetizer-eco1,bench_link_payload_mbps,5898
packetizer-eco1,cell_area_um2,575924
packetizer-eco1,core_area_um2,2.76541e+06
packetizer-eco1,die_area_um2,2.81727e+06
packetizer-eco1,excepted_endpoints,1448
packetizer-eco1,exceptions,21
packetizer-eco1,hold_slack_ns,0.103168
packetizer-eco1,max_delays_ns,52.5
packetizer-eco1,period_ns,12.5
packetizer-eco1,power_mw,103.219
packetizer-eco1,setup_slack_ns,-0.889875
packetizer-eco1,synth_cells,41929
packetizer-eco1,timed_endpoints,39682
packetizer-eco1,wire_length_um,3.1673e+06
packetizer-eco2,bench_ingress_mbps,5120
packetizer-eco2,bench_link_payload_mbps,5898
packetizer-eco2,cell_area_um2,576050
packetizer-eco2,core_area_um2,2.76541e+06
packetizer-eco2,die_area_um2,2.81727e+06
packetizer-eco2,excepted_endpoints,1449
packetizer-eco2,exceptions,21
packetizer-eco2,hold_slack_ns,0.103168
packetizer-eco2,max_delays_ns,52.5
packetizer-eco2,period_ns,12.5
packetizer-eco2,power_mw,103.221
packetizer-eco2,setup_slack_ns,-0.892383
packetizer-eco2,synth_cells,42079
packetizer-eco2,timed_endpoints,39691
packetizer-eco2,wire_length_um,3.16882e+06
