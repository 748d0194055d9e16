name,figure,value
pf_part,bench_lookup_rate,1
pf_part,bench_victim_rate,1
pf_part,cell_area_um2,4737.84
pf_part,core_area_um2,31235.3
pf_part,die_area_um2,31706.3
pf_part,excepted_endpoints,0
pf_part,exceptions,4
pf_part,hold_slack_ns,0.009989
pf_part,period_ns,1.176
pf_part,power_mw,66.1351
pf_part,setup_slack_ns,0.123252
pf_part,synth_cells,25440
pf_part,timed_endpoints,25202
pf_part,wire_length_um,310700
