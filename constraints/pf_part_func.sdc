# CLOCK
create_clock -name clk -period 1176 [get_ports clk]

# TEST CONTROLS
# Both test controls are 0 in functional operation, so the scan muxes pass D.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] pf_part_common.sdc]

# PORT BUDGETS
# Core ports reach the partition straight from the top's pins: the top's own
# 470 ps, a pin buffer (20 ps) and up to 420 um of repeated M7 (200 ps at SS).
set from_core_pins 690

# Ports that start or end at the top's registers in the east and west columns
# cross the same 420 um (200 ps), plus clock-to-output or setup with a little
# logic (60 ps) and the clock skew between the two levels (40 ps).
set from_top_registers 300

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# VICTIM AND NOTICE PORTS
set core_inputs [get_ports {vic_valid vic_addr* vic_dirty vic_data* fill_valid fill_set* fill_way* fill_tag* fill_install}]
set_input_delay {*}$outside -max $from_core_pins $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $from_core_pins [get_ports {vic_ready fill_credit}]
set_output_delay {*}$outside -min 0 [get_ports {vic_ready fill_credit}]

# LOOKUP, CROSSBAR, REGISTER AND RESET PORTS
set top_inputs [get_ports {rst_n lk_valid lk_addr* lk_own l3v_credit l3v_slice_ready* l3v_done l3v_done_entry* cfg_inject diag_valid diag_set* diag_way*}]
set_input_delay {*}$outside -max $from_top_registers $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs

set top_outputs [get_ports {lk_probed lk_inflight lk_hold probe_* l3v_valid l3v_addr* l3v_dirty l3v_entry* l3v_data* l3v_last diag_rvalid diag_rdata* evt_* init_busy}]
set_output_delay {*}$outside -max $from_top_registers $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# SCAN PORTS
# The chain ends are wired straight to the top's scan pins. They carry nothing
# while scan_en is 0, but take the budget of the core pins all the same, so
# that no exception is needed.
set_input_delay {*}$outside -max $from_core_pins [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $from_core_pins [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
