name,figure,value
emux,bench_cells_accepted_pct,100
emux,bench_cycles,26660
emux,bench_lane_valid_pct,81.87
emux,cell_area_um2,1801.01
emux,core_area_um2,183958
emux,die_area_um2,187292
emux,excepted_endpoints,352
emux,exceptions,8
emux,hold_slack_ns,0.007974
emux,max_delays_ns,1
emux,period_ns,1
emux,power_mw,193.201
emux,setup_slack_ns,0.086674
emux,synth_cells,5120
emux,timed_endpoints,13480
emux,wire_length_um,235003
emux_ingest,bench_cells_accepted_pct,100
emux_ingest,bench_cycles,26660
emux_ingest,bench_lane_valid_pct,81.87
emux_ingest,cell_area_um2,7941.99
emux_ingest,core_area_um2,13938.9
emux_ingest,die_area_um2,15318.1
emux_ingest,excepted_endpoints,0
emux_ingest,exceptions,2
emux_ingest,hold_slack_ns,0.00765
emux_ingest,period_ns,1
emux_ingest,power_mw,42.3861
emux_ingest,setup_slack_ns,0.026069
emux_ingest,synth_cells,29339
emux_ingest,timed_endpoints,55442
emux_ingest,wire_length_um,384932
emux_slice,bench_cells_accepted_pct,100
emux_slice,bench_cycles,26660
emux_slice,bench_lane_valid_pct,81.87
emux_slice,cell_area_um2,11693.6
emux_slice,core_area_um2,30268.5
emux_slice,die_area_um2,31352.8
emux_slice,excepted_endpoints,0
emux_slice,exceptions,2
emux_slice,hold_slack_ns,0.010087
emux_slice,period_ns,1
emux_slice,power_mw,35.9785
emux_slice,setup_slack_ns,0.054242
emux_slice,synth_cells,62802
emux_slice,timed_endpoints,58522
emux_slice,wire_length_um,737281
