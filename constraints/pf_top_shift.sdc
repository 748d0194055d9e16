# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

# The register clock gate is forced open by scan_en, so the register clock is
# clk itself while shifting.
create_generated_clock -name clk_reg -source [get_ports clk] -divide_by 1 [get_pins u_reg_clock.u_gate.u_icg/GCLK]

# TEST CONTROLS
# Shift mode holds scan_en and test_mode at 1, so every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] pf_top_common.sdc]

# PORT BUDGETS
# Every data port takes 40% of the 10 ns shift period on either side.
set shift_budget 4000

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival clk_reg]

set register_ports [get_ports s_axil_*]
set register_inputs [get_ports -filter "direction == input" s_axil_*]
set core_inputs [delete_from_list [all_inputs -no_clocks] [get_ports {scan_en test_mode rst_n reg_rst_n}]]
set core_inputs [delete_from_list $core_inputs $register_inputs]
set core_outputs [delete_from_list [all_outputs] $register_ports]

set_input_delay {*}$core_clock -max $shift_budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $shift_budget $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set_input_delay {*}$register_clock -max $shift_budget $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max $shift_budget [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$register_clock -min 0 [get_ports -filter "direction == output" s_axil_*]

# RESETS
# The reset pins stay asynchronous in shift mode and keep their bound.
set_max_delay -ignore_clock_latency 600 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
