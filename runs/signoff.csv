name,figure,value
rxe_slice,bench_cycles,25544
rxe_slice,bench_small_latency_cycles,11
rxe_slice,bench_write_beats_per_kcycle,940
rxe_slice,cell_area_um2,8684.11
rxe_slice,core_area_um2,20948.8
rxe_slice,die_area_um2,21310.1
rxe_slice,excepted_endpoints,0
rxe_slice,exceptions,2
rxe_slice,hold_slack_ns,0.010129
rxe_slice,period_ns,1
rxe_slice,power_mw,27.4146
rxe_slice,setup_slack_ns,0.02655
rxe_slice,synth_cells,39793
rxe_slice,timed_endpoints,54922
rxe_slice,wire_length_um,612381
rxe_top,bench_cycles,25544
rxe_top,bench_small_latency_cycles,11
rxe_top,bench_write_beats_per_kcycle,940
rxe_top,cell_area_um2,8587.28
rxe_top,core_area_um2,224654
rxe_top,die_area_um2,225694
rxe_top,excepted_endpoints,352
rxe_top,exceptions,12
rxe_top,hold_slack_ns,0.012235
rxe_top,max_delays_ns,1
rxe_top,period_ns,1
rxe_top,power_mw,248.833
rxe_top,setup_slack_ns,0.055821
rxe_top,synth_cells,25861
rxe_top,timed_endpoints,58197
rxe_top,wire_length_um,1.36568e+06
rxe_top_eco,bench_cycles,25544
rxe_top_eco,bench_small_latency_cycles,11
rxe_top_eco,bench_write_beats_per_kcycle,940
rxe_top_eco,cell_area_um2,8621.93
rxe_top_eco,core_area_um2,224654
rxe_top_eco,die_area_um2,225694
rxe_top_eco,excepted_endpoints,352
rxe_top_eco,exceptions,12
rxe_top_eco,hold_slack_ns,0.009697
rxe_top_eco,max_delays_ns,1
rxe_top_eco,period_ns,1
rxe_top_eco,power_mw,376.12
rxe_top_eco,setup_slack_ns,0.062412
rxe_top_eco,synth_cells,25803
rxe_top_eco,timed_endpoints,58181
rxe_top_eco,wire_length_um,1.38971e+06
