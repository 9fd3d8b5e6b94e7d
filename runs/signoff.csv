name,figure,value
viq,bench_cycles,3124
viq,bench_uops_per_kcycle,1999
viq,bench_uops_per_kcycle_r8,2000
viq,bench_window_end_ns,3450
viq,bench_window_start_ns,117
viq,bench_writeback_match_pct,99
viq,cell_area_um2,9965.37
viq,core_area_um2,20180.6
viq,die_area_um2,21453.4
viq,excepted_endpoints,0
viq,exceptions,2
viq,hold_slack_ns,0.008161
viq,period_ns,1.111
viq,power_mw,38.5035
viq,setup_slack_ns,0.030113
viq,synth_cells,56940
viq,timed_endpoints,45212
viq,wire_length_um,624054
viq_eco1,bench_cycles,3124
viq_eco1,bench_uops_per_kcycle,1999
viq_eco1,bench_uops_per_kcycle_r8,2000
viq_eco1,bench_window_end_ns,3450
viq_eco1,bench_window_start_ns,117
viq_eco1,bench_writeback_match_pct,99
viq_eco1,cell_area_um2,9966.12
viq_eco1,core_area_um2,20180.6
viq_eco1,die_area_um2,21453.4
viq_eco1,excepted_endpoints,0
viq_eco1,exceptions,2
viq_eco1,hold_slack_ns,0.008457
viq_eco1,period_ns,1.111
viq_eco1,power_mw,38.5033
viq_eco1,setup_slack_ns,0.030113
viq_eco1,synth_cells,56389
viq_eco1,timed_endpoints,45212
viq_eco1,wire_length_um,624101
