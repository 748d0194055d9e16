# Ikaria-PF partition (pf_part): the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                     # twice the planned 22,000 cells

[limits]
ir_drop_pct = 0.5                 # the partition's share of the 3% static drop

[timing]
max_slew_ns = 0.160               # data nets; clock nets are held to 80 ps by the SDC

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_64x256 = 3.0 }

[[goal]]
figure = "bench_lookup_rate"      # lookups a cycle in the workload run
min = 1.0

[[goal]]
figure = "bench_victim_rate"      # victim beats a cycle accepted from the core in the workload run
min = 1.0

[[goal]]
figure = "die_area_um2"           # 345.384 x 91.8 um at 52% utilization
max = 31706.3
