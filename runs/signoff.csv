name,figure,value
rupert_trg,bench_cycles,67984
rupert_trg,bench_samples_per_cycle,16
rupert_trg,bench_trigger_latency_cycles,30
rupert_trg,cell_area_um2,12830.1
rupert_trg,core_area_um2,34096.2
rupert_trg,die_area_um2,35732
rupert_trg,excepted_endpoints,1276
rupert_trg,exceptions,23
rupert_trg,hold_slack_ns,-0.151458
rupert_trg,max_delays_ns,1.6
rupert_trg,period_ns,0.8889
rupert_trg,power_mw,65.4861
rupert_trg,setup_slack_ns,-0.015348
rupert_trg,synth_cells,84533
rupert_trg,timed_endpoints,52748
rupert_trg,wire_length_um,522599
