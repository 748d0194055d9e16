# CLOCK
create_clock -name clk -period 10000 [get_ports clk]

# TEST CONTROLS
# Shift mode holds scan_en and test_mode at 1, so every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] pf_part_common.sdc]

# PORT BUDGETS
# Every data port takes 40% of the 10 ns shift period on either side.
set shift_budget 4000

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs [all_inputs -no_clocks]
set data_inputs [delete_from_list $data_inputs [get_ports {scan_en test_mode}]]
set_input_delay {*}$outside -max $shift_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $shift_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
