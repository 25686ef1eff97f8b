name,figure,value
pset,bench_calo_per_crossing,4
pset,bench_latency_cycles,9
pset,bench_pair_scores_per_cycle,50
pset,cell_area_um2,523000
pset,core_area_um2,3.8597e+06
pset,die_area_um2,3.90289e+06
pset,excepted_endpoints,12310
pset,exceptions,10
pset,hold_slack_ns,-0.075946
pset,max_delays_ns,10
pset,period_ns,12.475
pset,power_mw,136.074
pset,setup_slack_ns,-9.42767
pset,synth_cells,55637
pset,timed_endpoints,31089
pset,wire_length_um,5.33569e+06
