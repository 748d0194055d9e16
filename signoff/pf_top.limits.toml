# Ikaria-PF top (pf_top): the specification's limits
kind = "block"
kit = "asap7"
cells = 96000                     # twice the top's own 48,000 cells, as corrected after synthesis (50,121 at first, two thirds of them the victim crossbar)

[limits]
ir_drop_pct = 2.5                 # the top's share of the 3% static drop

[timing]
max_slew_ns = 0.160               # data nets; clock nets are held to 80 ps by the SDC

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 2.352                 # 425 MHz, divided from clk

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176                 # 850 MHz

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.005, 0.035]   # hold, setup

[[timing.port]]
name = ["core*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["l3s*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 1.180]           # against clk_reg
output_ns = [0.0, 1.180]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_lookup_rate"      # lookups a cycle in the workload run
min = 1.0

[[goal]]
figure = "bench_victim_rate"      # victim beats a cycle accepted from all eight cores in the workload run, random addresses
min = 8.0

[[goal]]
figure = "bench_probe_latency"    # cycles from lookup acceptance to back-probe valid, worst uncontended
max = 8

[[goal]]
figure = "die_area_um2"           # 461.376 x 922.86 um: eight partitions at 52% utilization in one column, 2:1
max = 425786.0
