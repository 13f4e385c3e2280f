name,figure,value
minivet_swa,bench_array_cols,4
minivet_swa,bench_cycles_per_window,8256
minivet_swa,cell_area_um2,16416.5
minivet_swa,core_area_um2,50266.4
minivet_swa,cycles_per_window_at_6_columns,5504
minivet_swa,die_area_um2,52666.9
minivet_swa,excepted_endpoints,0
minivet_swa,exceptions,4
minivet_swa,hold_slack_ns,0.003457
minivet_swa,period_ns,0.941176
minivet_swa,power_mw,94.0793
minivet_swa,setup_slack_ns,0.013109
minivet_swa,synth_cells,103158
minivet_swa,timed_endpoints,69938
minivet_swa,wire_length_um,827908
