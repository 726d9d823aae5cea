name,figure,value
granville,bench_cycles,109076
granville,bench_mbist_cycles,5272
granville,bench_msym_per_s,86.1
granville,bench_steady_end_ns,495307
granville,bench_steady_start_ns,108767
granville,cell_area_um2,780825
granville,core_area_um2,3.92183e+06
granville,die_area_um2,7.29e+06
granville,excepted_endpoints,37237
granville,exceptions,21
granville,hold_slack_ns,0.058102
granville,max_delays_ns,161.897
granville,multicycles,3
granville,period_ns,7.299
granville,power_mw,137.993
granville,setup_slack_ns,-1.64702
granville,synth_cells,32574
granville,timed_endpoints,69640
granville,wire_length_um,2.61815e+06
