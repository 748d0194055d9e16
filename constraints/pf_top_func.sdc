# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]

# The register clock is clk through the gate of pf_reg_clock, which opens in
# every other cycle: high for half a core cycle, then low for one and a half.
create_generated_clock -name clk_reg -source [get_ports clk] -edges {1 2 5} [get_pins u_reg_clock.u_gate.u_icg/GCLK]

# TEST CONTROLS
# Both test controls are 0 in functional operation, so the scan muxes pass D
# and the register clock gate follows its phase.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] pf_top_common.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival clk_reg]

proc port_budget {clock budget ports} {
  set inputs [get_ports -filter "direction == input" $ports]
  set outputs [get_ports -filter "direction == output" $ports]
  set_input_delay {*}$clock -max $budget $inputs
  set_input_delay {*}$clock -min 0 $inputs
  set_output_delay {*}$clock -max $budget $outputs
  set_output_delay {*}$clock -min 0 $outputs
}

# CORE PORTS
port_budget $core_clock 470 core*

# L3 SLICE PORTS
port_budget $core_clock 530 l3s*

# REGISTER PORTS
port_budget $register_clock 1180 s_axil_*

# The register master aligns its own clock by reg_phase, a core-clock output.
port_budget $core_clock 470 reg_phase

# SCAN PORTS
# The chains carry nothing while scan_en is 0, but take the core ports' budget
# all the same, so that no exception is needed.
port_budget $core_clock 470 {scan_in* scan_out*}

# RESETS
# Both reset pins are asynchronous and go straight to two-flop synchronizers
# in the west column. The bound keeps that wire short; no hold check applies.
set_max_delay -ignore_clock_latency 600 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
