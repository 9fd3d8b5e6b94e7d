name,figure,value
viq,bench_cycles,3124
viq,bench_uops_per_kcycle,1999
viq,bench_uops_per_kcycle_r8,2000
viq,bench_window_end_ns,3450
viq,bench_window_start_ns,117
viq,bench_writeback_match_pct,99
viq,cell_area_um2,10113.9
viq,core_area_um2,20180.6
viq,die_area_um2,21453.4
viq,excepted_endpoints,0
viq,exceptions,2
viq,hold_slack_ns,0.005832
viq,period_ns,1.111
viq,power_mw,38.8715
viq,setup_slack_ns,0.153104
viq,synth_cells,57678
viq,timed_endpoints,45106
viq,wire_length_um,623731
viq_1ghz,bench_cycles,3124
viq_1ghz,bench_uops_per_kcycle,1999
viq_1ghz,bench_uops_per_kcycle_r8,2000
viq_1ghz,bench_window_end_ns,3105
viq_1ghz,bench_window_start_ns,105
viq_1ghz,bench_writeback_match_pct,99
viq_1ghz,cell_area_um2,10113.9
viq_1ghz,core_area_um2,20180.6
viq_1ghz,die_area_um2,21453.4
viq_1ghz,excepted_endpoints,0
viq_1ghz,exceptions,2
viq_1ghz,hold_slack_ns,0.005832
viq_1ghz,period_ns,1
viq_1ghz,power_mw,43.1937
viq_1ghz,setup_slack_ns,0.042103
viq_1ghz,synth_cells,57678
viq_1ghz,timed_endpoints,45106
viq_1ghz,wire_length_um,623731
