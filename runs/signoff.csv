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
pf_part_b0,bench_lookup_rate,1
pf_part_b0,bench_victim_rate,1
pf_part_b0,cell_area_um2,4892.07
pf_part_b0,core_area_um2,31235.3
pf_part_b0,die_area_um2,31706.3
pf_part_b0,eco_added_pct,0.078046
pf_part_b0,excepted_endpoints,0
pf_part_b0,exceptions,4
pf_part_b0,hold_slack_ns,0.005985
pf_part_b0,period_ns,1.176
pf_part_b0,power_mw,66.226
pf_part_b0,setup_slack_ns,0.107058
pf_part_b0,synth_cells,34595
pf_part_b0,timed_endpoints,25218
pf_part_b0,wire_length_um,310296
