name,figure,value
rupert_trg,bench_cycles,67984
rupert_trg,bench_samples_per_cycle,16
rupert_trg,bench_trigger_latency_cycles,30
rupert_trg,cell_area_um2,12405.1
rupert_trg,core_area_um2,34096.2
rupert_trg,die_area_um2,35732
rupert_trg,excepted_endpoints,2526
rupert_trg,exceptions,24
rupert_trg,hold_slack_ns,0.006181
rupert_trg,max_delays_ns,1.6
rupert_trg,period_ns,0.8889
rupert_trg,power_mw,63.6888
rupert_trg,setup_slack_ns,0.008825
rupert_trg,synth_cells,85534
rupert_trg,timed_endpoints,53003
rupert_trg,wire_length_um,524815
