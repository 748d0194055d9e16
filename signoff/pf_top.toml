include = ["signoff/pf_top.limits.toml", "flow/pf_top/power_sources.toml"]
design = "designs/pf_top.json"

# Every tool's time-out is stretched for the top's size.
patience = 4

[files]
synth = "build/synth/pf_top/synth.v"
def = "build/top/flow/results/asap7/pf_top/base/6_final.def"
gds = "build/top/flow/results/asap7/pf_top/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pf_top_shift.sdc"]

# PORT BUDGETS
# The specification gives the core, slice and register ports. reg_phase and
# the scan ports take the core ports' budget in functional mode, and every
# data port takes 40% of the 10 ns shift period.
[[timing.port]]
name = ["reg_phase", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# The partition's views come from its own routed layout.
[[macro]]
name = "pf_part"
lef = "build/part/pf_part.lef"
gds = "build/part/pf_part.gds"
lib = { slow = "build/part/pf_part_slow.lib", typical = "build/part/pf_part_typical.lib", fast = "build/part/pf_part_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# CONSTANTS AND UNREAD INPUTS
[[allow]]
what = "constant_output"
names = ["l3s0_vic_addr[0]", "l3s0_vic_addr[1]", "l3s0_vic_addr[2]", "l3s1_vic_addr[0]", "l3s1_vic_addr[1]", "l3s1_vic_addr[2]", "l3s2_vic_addr[0]", "l3s2_vic_addr[1]", "l3s2_vic_addr[2]", "l3s3_vic_addr[0]", "l3s3_vic_addr[1]", "l3s3_vic_addr[2]", "l3s4_vic_addr[0]", "l3s4_vic_addr[1]", "l3s4_vic_addr[2]", "l3s5_vic_addr[0]", "l3s5_vic_addr[1]", "l3s5_vic_addr[2]", "l3s6_vic_addr[0]", "l3s6_vic_addr[1]", "l3s6_vic_addr[2]", "l3s7_vic_addr[0]", "l3s7_vic_addr[1]", "l3s7_vic_addr[2]"]
reason = "a line goes only to its home slice, address bits 2 to 0, so slice J's address bits 2 to 0 always hold J; the ports keep the full line address that the slices take"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[15]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wstrb[0]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "the register map has no field in write data bits 10, 11, 15 and 19 to 30, and every write writes all 32 bits, so the strobes are not read"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and reach only the two-flop synchronizers of pf_reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift mode the synchronizer flops are links of a scan chain, and the reset pins are held still while shifting"
