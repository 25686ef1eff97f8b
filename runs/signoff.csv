name,figure,value
pset,bench_calo_per_crossing,4
pset,bench_latency_cycles,9
pset,bench_pair_scores_per_cycle,50
pset,cell_area_um2,481108
pset,core_area_um2,3.81689e+06
pset,die_area_um2,3.85985e+06
pset,excepted_endpoints,12846
pset,exceptions,10
pset,hold_slack_ns,-0.11685
pset,max_delays_ns,10
pset,period_ns,12.475
pset,power_mw,135.092
pset,setup_slack_ns,-2.53323
pset,synth_cells,55637
pset,timed_endpoints,32771
pset,wire_length_um,3.34347e+06
