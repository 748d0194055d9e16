include = "signoff/pf_part.limits.toml"
design = "designs/pf_part.json"

# The A0 netlist is the one that the ECO started from, so the equivalence
# check proves B0 equal to A0, scan included.
[files]
synth = "build/eco_part/a0/pf_part.v"
def = "build/eco_part/flow/results/asap7/pf_part/base/6_final.def"
gds = "build/eco_part/flow/results/asap7/pf_part/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pf_part_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pf_part_b0_shift.sdc"]

# B0 LIMITS
[[timing.clock]]
name = ["clk"]
uncertainty_ns = [0.010, 0.035]   # hold, setup

# PORT BUDGETS
# As in A0, from the top's flight delays.
[[timing.port]]
name = ["vic_*", "fill_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.690]
output_ns = [0.0, 0.690]

[[timing.port]]
name = ["rst_n", "lk_*", "probe_*", "l3v_*", "cfg_*", "diag_*", "evt_*", "init_busy"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# TEST PORTS
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the clock gates use scan_en as test enable, and test_mode is kept only for the common scan interface"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the A0 netlist that the ECO starts from is already stitched, so the chains are compared with it"

# FROZEN
# The ECO only adds buffers and resizes cells, and legalization moves only
# the new and resized ones.
[frozen]
start = "build/eco_part/a0/pf_part.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

# ECO SIZE
# At most 5% more cells than the A0 start, counted without fill, decap and taps.
[[goal]]
figure = "eco_added_pct"
value = "100.0 * cells_added / (placed_cells - cells_added + cells_removed)"
max = 5.0
