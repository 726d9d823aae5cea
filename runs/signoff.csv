name,figure,value
granville,bench_burst_blanked,129
granville,bench_cycles,109076
granville,bench_levelstep_symbols,43
granville,bench_mbist_cycles,5272
granville,bench_msym_per_s,86.1
granville,bench_steady_end_ns,495307
granville,bench_steady_start_ns,108767
granville,cell_area_um2,778169
granville,core_area_um2,3.92183e+06
granville,die_area_um2,7.29e+06
granville,excepted_endpoints,37124
granville,exceptions,21
granville,hold_slack_ns,0.058289
granville,max_delays_ns,161.897
granville,multicycles,3
granville,period_ns,7.299
granville,power_mw,137.479
granville,setup_slack_ns,-1.62811
granville,synth_cells,32301
granville,timed_endpoints,69590
granville,wire_length_um,2.63828e+06
granville_eco,bench_burst_blanked,129
granville_eco,bench_cycles,109076
granville_eco,bench_levelstep_symbols,100
granville_eco,bench_mbist_cycles,5272
granville_eco,bench_msym_per_s,86.1
granville_eco,bench_steady_end_ns,495307
granville_eco,bench_steady_start_ns,108767
granville_eco,cell_area_um2,779238
granville_eco,core_area_um2,3.92183e+06
granville_eco,die_area_um2,7.29e+06
granville_eco,excepted_endpoints,37237
granville_eco,exceptions,21
granville_eco,hold_slack_ns,0.020583
granville_eco,max_delays_ns,161.897
granville_eco,multicycles,3
granville_eco,period_ns,7.299
granville_eco,power_mw,137.998
granville_eco,setup_slack_ns,-1.64702
granville_eco,synth_cells,32329
granville_eco,timed_endpoints,69640
granville_eco,wire_length_um,2.62478e+06
