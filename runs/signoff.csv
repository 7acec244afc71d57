name,figure,value
aswan_cqc,bench_completions_per_kilocycle,1000
aswan_cqc,cell_area_um2,13891.7
aswan_cqc,core_area_um2,37036.1
aswan_cqc,die_area_um2,37875.7
aswan_cqc,excepted_endpoints,9806
aswan_cqc,exceptions,9
aswan_cqc,hold_slack_ns,0.007698
aswan_cqc,max_delays_ns,11
aswan_cqc,period_ns,1
aswan_cqc,power_mw,85.0919
aswan_cqc,setup_slack_ns,0.018277
aswan_cqc,synth_cells,73990
aswan_cqc,timed_endpoints,78330
aswan_cqc,wire_length_um,827420
