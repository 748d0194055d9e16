include = "signoff/pf_part.limits.toml"
design = "designs/pf_part.json"

[files]
synth = "build/synth/pf_part/synth.v"
def = "build/part/flow/results/asap7/pf_part/base/6_final.def"
gds = "build/part/flow/results/asap7/pf_part/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pf_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pf_part_shift.sdc"]

# PORT BUDGETS
# The partition's own budgets, from the top's flight delays: see the
# functional SDC for the derivation.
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
# The clock gates take scan_en as their test enable, so test_mode reaches no
# logic in the partition. The port stays so that every partition and the top
# share one scan interface.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the clock gates use scan_en as test enable, and test_mode is kept only for the common scan interface"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"
