name,figure,value
pf_part,bench_lookup_rate,1
pf_part,bench_victim_rate,1
pf_part,cell_area_um2,4890.53
pf_part,core_area_um2,31235.3
pf_part,die_area_um2,31706.3
pf_part,excepted_endpoints,0
pf_part,exceptions,4
pf_part,hold_slack_ns,0.003162
pf_part,period_ns,1.176
pf_part,power_mw,66.2241
pf_part,setup_slack_ns,0.107058
pf_part,synth_cells,25318
pf_part,timed_endpoints,25218
pf_part,wire_length_um,310279
