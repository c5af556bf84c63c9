name,figure,value
emux,bench_cells_accepted_pct,100
emux,bench_cycles,26520
emux,bench_lane_valid_pct,81.87
emux,cell_area_um2,1541.46
emux,core_area_um2,178343
emux,die_area_um2,181566
emux,excepted_endpoints,344
emux,exceptions,8
emux,hold_slack_ns,0.013702
emux,max_delays_ns,1
emux,period_ns,1
emux,power_mw,188.931
emux,setup_slack_ns,0.093815
emux,synth_cells,5117
emux,timed_endpoints,13444
emux,wire_length_um,223690
emux_ingest,bench_cells_accepted_pct,100
emux_ingest,bench_cycles,26520
emux_ingest,bench_lane_valid_pct,81.87
emux_ingest,cell_area_um2,7892.34
emux_ingest,core_area_um2,15093.2
emux_ingest,die_area_um2,16426.6
emux_ingest,excepted_endpoints,0
emux_ingest,exceptions,2
emux_ingest,hold_slack_ns,0.005298
emux_ingest,period_ns,1
emux_ingest,power_mw,42.4707
emux_ingest,setup_slack_ns,0.041747
emux_ingest,synth_cells,29358
emux_ingest,timed_endpoints,55442
emux_ingest,wire_length_um,390441
emux_slice,bench_cells_accepted_pct,100
emux_slice,bench_cycles,26520
emux_slice,bench_lane_valid_pct,81.87
emux_slice,cell_area_um2,11817.6
emux_slice,core_area_um2,28511.5
emux_slice,die_area_um2,29561.2
emux_slice,excepted_endpoints,0
emux_slice,exceptions,2
emux_slice,hold_slack_ns,0.011719
emux_slice,period_ns,1
emux_slice,power_mw,35.2217
emux_slice,setup_slack_ns,0.033162
emux_slice,synth_cells,62372
emux_slice,timed_endpoints,57854
emux_slice,wire_length_um,761163
