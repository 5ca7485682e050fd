name,figure,value
huchen_vrf,bench_cycles,2584
huchen_vrf,bench_read_rate,1
huchen_vrf,cell_area_um2,6219.19
huchen_vrf,core_area_um2,32934.8
huchen_vrf,die_area_um2,34527.9
huchen_vrf,excepted_endpoints,146
huchen_vrf,exceptions,14
huchen_vrf,hold_slack_ns,0.004672
huchen_vrf,max_delays_ns,1.25
huchen_vrf,period_ns,1.25
huchen_vrf,power_mw,68.8763
huchen_vrf,setup_slack_ns,0.242297
huchen_vrf,synth_cells,24709
huchen_vrf,timed_endpoints,42376
huchen_vrf,wire_length_um,479465
