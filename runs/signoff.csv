name,figure,value
huchen_vrf,bench_cycles,2588
huchen_vrf,bench_read_rate,1
huchen_vrf,cell_area_um2,6268.45
huchen_vrf,core_area_um2,32934.8
huchen_vrf,die_area_um2,34527.9
huchen_vrf,excepted_endpoints,154
huchen_vrf,exceptions,14
huchen_vrf,hold_slack_ns,0.005339
huchen_vrf,max_delays_ns,1.25
huchen_vrf,period_ns,1.25
huchen_vrf,power_mw,68.7588
huchen_vrf,setup_slack_ns,0.267593
huchen_vrf,synth_cells,24751
huchen_vrf,timed_endpoints,42416
huchen_vrf,wire_length_um,495117
huchen_vrf_eco,bench_cycles,2588
huchen_vrf_eco,bench_read_rate,1
huchen_vrf_eco,cell_area_um2,6306.05
huchen_vrf_eco,core_area_um2,32934.8
huchen_vrf_eco,die_area_um2,34527.9
huchen_vrf_eco,excepted_endpoints,154
huchen_vrf_eco,exceptions,14
huchen_vrf_eco,hold_slack_ns,0.0021
huchen_vrf_eco,max_delays_ns,1.25
huchen_vrf_eco,period_ns,1.25
huchen_vrf_eco,power_mw,68.833
huchen_vrf_eco,setup_slack_ns,0.267271
huchen_vrf_eco,synth_cells,24751
huchen_vrf_eco,timed_endpoints,42416
huchen_vrf_eco,wire_length_um,496348
