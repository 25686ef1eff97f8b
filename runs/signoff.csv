name,figure,value
pset,bench_calo_per_crossing,4
pset,bench_latency_cycles,9
pset,bench_pair_scores_per_cycle,50
pset,cell_area_um2,509336
pset,core_area_um2,4.06748e+06
pset,die_area_um2,4.11189e+06
pset,excepted_endpoints,12878
pset,exceptions,10
pset,hold_slack_ns,0.075914
pset,max_delays_ns,10
pset,period_ns,12.475
pset,power_mw,135.303
pset,setup_slack_ns,0.120341
pset,synth_cells,55788
pset,timed_endpoints,32827
pset,wire_length_um,3.22573e+06
