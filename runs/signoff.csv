name,figure,value
emux,bench_cells_accepted_pct,100
emux,bench_cycles,26520
emux,bench_lane_valid_pct,81.87
emux,cell_area_um2,1780.8
emux,core_area_um2,183958
emux,die_area_um2,187292
emux,excepted_endpoints,344
emux,exceptions,8
emux,hold_slack_ns,0.012819
emux,max_delays_ns,1
emux,period_ns,1
emux,power_mw,190.84
emux,setup_slack_ns,0.148524
emux,synth_cells,5101
emux,timed_endpoints,13444
emux,wire_length_um,231773
emux_ais,bench_cells_accepted_pct,100
emux_ais,bench_cycles,26520
emux_ais,bench_lane_valid_pct,81.87
emux_ais,cell_area_um2,1496.56
emux_ais,core_area_um2,183958
emux_ais,die_area_um2,187292
emux_ais,excepted_endpoints,344
emux_ais,exceptions,8
emux_ais,hold_slack_ns,0.004241
emux_ais,max_delays_ns,1
emux_ais,period_ns,1
emux_ais,power_mw,189.731
emux_ais,setup_slack_ns,0.087919
emux_ais,synth_cells,5099
emux_ais,timed_endpoints,13444
emux_ais,wire_length_um,230142
emux_ingest,bench_cells_accepted_pct,100
emux_ingest,bench_cycles,26520
emux_ingest,bench_lane_valid_pct,81.87
emux_ingest,cell_area_um2,7995.83
emux_ingest,core_area_um2,13938.9
emux_ingest,die_area_um2,15318.1
emux_ingest,excepted_endpoints,0
emux_ingest,exceptions,2
emux_ingest,hold_slack_ns,0.008985
emux_ingest,period_ns,1
emux_ingest,power_mw,42.7083
emux_ingest,setup_slack_ns,0.017051
emux_ingest,synth_cells,29339
emux_ingest,timed_endpoints,55442
emux_ingest,wire_length_um,385365
emux_slice,bench_cells_accepted_pct,100
emux_slice,bench_cycles,26520
emux_slice,bench_lane_valid_pct,81.87
emux_slice,cell_area_um2,11594.9
emux_slice,core_area_um2,30268.5
emux_slice,die_area_um2,31352.8
emux_slice,excepted_endpoints,0
emux_slice,exceptions,2
emux_slice,hold_slack_ns,0.009925
emux_slice,period_ns,1
emux_slice,power_mw,35.3138
emux_slice,setup_slack_ns,0.044669
emux_slice,synth_cells,62067
emux_slice,timed_endpoints,57862
emux_slice,wire_length_um,723708
emux_slice_ais,bench_cells_accepted_pct,100
emux_slice_ais,bench_cycles,26520
emux_slice_ais,bench_lane_valid_pct,81.87
emux_slice_ais,cell_area_um2,11596.2
emux_slice_ais,core_area_um2,30268.5
emux_slice_ais,die_area_um2,31352.8
emux_slice_ais,excepted_endpoints,0
emux_slice_ais,exceptions,2
emux_slice_ais,hold_slack_ns,0.009163
emux_slice_ais,period_ns,1
emux_slice_ais,power_mw,35.4193
emux_slice_ais,setup_slack_ns,0.048486
emux_slice_ais,synth_cells,62067
emux_slice_ais,timed_endpoints,57862
emux_slice_ais,wire_length_um,771447
