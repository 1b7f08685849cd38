name,figure,value
geneseo_trk,bench_channel_msps,1952.8
geneseo_trk,cell_area_um2,1.20449e+06
geneseo_trk,core_area_um2,3.74562e+06
geneseo_trk,die_area_um2,7.08624e+06
geneseo_trk,excepted_endpoints,35150
geneseo_trk,exceptions,21
geneseo_trk,hold_slack_ns,0.048307
geneseo_trk,max_delays_ns,7.5
geneseo_trk,period_ns,7.518
geneseo_trk,power_mw,53.825
geneseo_trk,setup_slack_ns,0.298992
geneseo_trk,synth_cells,112231
geneseo_trk,timed_endpoints,106249
geneseo_trk,wire_length_um,4.49802e+06
geneseo_trk_rev2,bench_channel_msps,1952.8
geneseo_trk_rev2,cell_area_um2,1.23383e+06
geneseo_trk_rev2,core_area_um2,3.74562e+06
geneseo_trk_rev2,die_area_um2,7.08624e+06
geneseo_trk_rev2,excepted_endpoints,35870
geneseo_trk_rev2,exceptions,21
geneseo_trk_rev2,hold_slack_ns,0.050164
geneseo_trk_rev2,max_delays_ns,7.5
geneseo_trk_rev2,period_ns,7.518
geneseo_trk_rev2,power_mw,54.5364
geneseo_trk_rev2,setup_slack_ns,-2.62634
geneseo_trk_rev2,synth_cells,113139
geneseo_trk_rev2,timed_endpoints,108234
geneseo_trk_rev2,wire_length_um,4.88975e+06
