name,figure,value
pset,bench_calo_per_crossing,4
pset,bench_latency_cycles,9
pset,bench_pair_scores_per_cycle,50
pset,cell_area_um2,508055
pset,core_area_um2,4.06748e+06
pset,die_area_um2,4.11189e+06
pset,excepted_endpoints,12876
pset,exceptions,10
pset,hold_slack_ns,0.051313
pset,max_delays_ns,10
pset,period_ns,12.475
pset,power_mw,135.303
pset,setup_slack_ns,0.048384
pset,synth_cells,55788
pset,timed_endpoints,32826
pset,wire_length_um,3.22739e+06
