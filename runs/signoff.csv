name,figure,value
geneseo_trk,bench_channel_msps,1952.8
geneseo_trk,cell_area_um2,1.30805e+06
geneseo_trk,core_area_um2,3.62948e+06
geneseo_trk,die_area_um2,6.92216e+06
geneseo_trk,excepted_endpoints,34106
geneseo_trk,exceptions,18
geneseo_trk,hold_slack_ns,-3.36205
geneseo_trk,max_delays_ns,7.5
geneseo_trk,period_ns,7.518
geneseo_trk,power_mw,90.3368
geneseo_trk,setup_slack_ns,-0.5179
geneseo_trk,synth_cells,124991
geneseo_trk,timed_endpoints,105699
geneseo_trk,wire_length_um,5.35519e+06
