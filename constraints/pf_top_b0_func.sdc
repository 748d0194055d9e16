source [file join [file dirname [info script]] pf_top_func.sdc]

# B0 LIMITS
# The A0 constraints stay as they are. B0 doubles the hold uncertainty at
# every corner and tightens the data-net transition, while the 80 ps limit
# on clock paths stands.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 120 [current_design]
