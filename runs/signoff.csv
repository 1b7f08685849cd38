name,figure,value
geneseo_trk,bench_channel_msps,1952.8
geneseo_trk,cell_area_um2,1.25141e+06
geneseo_trk,core_area_um2,3.74562e+06
geneseo_trk,die_area_um2,7.08624e+06
geneseo_trk,excepted_endpoints,34598
geneseo_trk,exceptions,20
geneseo_trk,hold_slack_ns,0.051781
geneseo_trk,max_delays_ns,7.5
geneseo_trk,period_ns,7.518
geneseo_trk,power_mw,81.1761
geneseo_trk,setup_slack_ns,0.492424
geneseo_trk,synth_cells,124991
geneseo_trk,timed_endpoints,105711
geneseo_trk,wire_length_um,4.56357e+06
