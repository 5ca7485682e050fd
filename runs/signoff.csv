name,figure,value
huchen_vrf,bench_cycles,2588
huchen_vrf,bench_read_rate,1
huchen_vrf,cell_area_um2,5965.42
huchen_vrf,core_area_um2,32872.3
huchen_vrf,die_area_um2,34463.9
huchen_vrf,excepted_endpoints,2410
huchen_vrf,exceptions,15
huchen_vrf,hold_slack_ns,0.0046
huchen_vrf,max_delays_ns,11.25
huchen_vrf,period_ns,1.25
huchen_vrf,power_mw,68.7147
huchen_vrf,setup_slack_ns,0.233809
huchen_vrf,synth_cells,24811
huchen_vrf,timed_endpoints,42416
huchen_vrf,wire_length_um,510609
huchen_vrf_eco,bench_cycles,2588
huchen_vrf_eco,bench_read_rate,1
huchen_vrf_eco,cell_area_um2,6015.91
huchen_vrf_eco,core_area_um2,32872.3
huchen_vrf_eco,die_area_um2,34463.9
huchen_vrf_eco,excepted_endpoints,2410
huchen_vrf_eco,exceptions,15
huchen_vrf_eco,hold_slack_ns,0.00268
huchen_vrf_eco,max_delays_ns,11.25
huchen_vrf_eco,period_ns,1.25
huchen_vrf_eco,power_mw,68.7665
huchen_vrf_eco,setup_slack_ns,0.234222
huchen_vrf_eco,synth_cells,24811
huchen_vrf_eco,timed_endpoints,42416
huchen_vrf_eco,wire_length_um,511920
