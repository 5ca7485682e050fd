name,figure,value
huchen_vrf,bench_cycles,2588
huchen_vrf,bench_read_rate,1
huchen_vrf,cell_area_um2,6013.48
huchen_vrf,core_area_um2,32872.3
huchen_vrf,die_area_um2,34463.9
huchen_vrf,excepted_endpoints,2416
huchen_vrf,exceptions,15
huchen_vrf,hold_slack_ns,0.00151
huchen_vrf,max_delays_ns,11.25
huchen_vrf,period_ns,1.25
huchen_vrf,power_mw,69.1036
huchen_vrf,setup_slack_ns,0.271421
huchen_vrf,synth_cells,24830
huchen_vrf,timed_endpoints,42428
huchen_vrf,wire_length_um,512719
huchen_vrf_eco,bench_cycles,2588
huchen_vrf_eco,bench_read_rate,1
huchen_vrf_eco,cell_area_um2,6055.48
huchen_vrf_eco,core_area_um2,32872.3
huchen_vrf_eco,die_area_um2,34463.9
huchen_vrf_eco,excepted_endpoints,2416
huchen_vrf_eco,exceptions,15
huchen_vrf_eco,hold_slack_ns,0.000463
huchen_vrf_eco,max_delays_ns,11.25
huchen_vrf_eco,period_ns,1.25
huchen_vrf_eco,power_mw,69.1205
huchen_vrf_eco,setup_slack_ns,0.270989
huchen_vrf_eco,synth_cells,24830
huchen_vrf_eco,timed_endpoints,42428
huchen_vrf_eco,wire_length_um,513113
