name,figure,value
pf_part,bench_lookup_rate,1
pf_part,bench_victim_rate,1
pf_part,cell_area_um2,4891.12
pf_part,core_area_um2,31235.3
pf_part,die_area_um2,31706.3
pf_part,excepted_endpoints,0
pf_part,exceptions,4
pf_part,hold_slack_ns,0.003265
pf_part,period_ns,1.176
pf_part,power_mw,66.2318
pf_part,setup_slack_ns,0.103227
pf_part,synth_cells,26452
pf_part,timed_endpoints,25214
pf_part,wire_length_um,315941
pf_part_b0,bench_lookup_rate,1
pf_part_b0,bench_victim_rate,1
pf_part_b0,cell_area_um2,4892.41
pf_part_b0,core_area_um2,31235.3
pf_part_b0,die_area_um2,31706.3
pf_part_b0,eco_added_pct,0.0638699
pf_part_b0,excepted_endpoints,0
pf_part_b0,exceptions,4
pf_part_b0,hold_slack_ns,0.006657
pf_part_b0,period_ns,1.176
pf_part_b0,power_mw,66.2344
pf_part_b0,setup_slack_ns,0.103274
pf_part_b0,synth_cells,34445
pf_part_b0,timed_endpoints,25214
pf_part_b0,wire_length_um,315951
pf_top,bench_lookup_rate,1
pf_top,bench_probe_latency,6
pf_top,bench_stride2k_lookup_rate,1
pf_top,bench_stride2k_victim_rate,8
pf_top,bench_stride4k_lookup_rate,1
pf_top,bench_stride4k_victim_rate,8
pf_top,bench_victim_rate,8
pf_top,cell_area_um2,23001.6
pf_top,core_area_um2,422800
pf_top,die_area_um2,425785
pf_top,excepted_endpoints,8
pf_top,exceptions,8
pf_top,hold_slack_ns,0.00197
pf_top,max_delays_ns,0.6
pf_top,period_ns,1.176
pf_top,power_mw,586.846
pf_top,setup_slack_ns,0.001294
pf_top,synth_cells,72858
pf_top,timed_endpoints,135922
pf_top,wire_length_um,3.398e+06
