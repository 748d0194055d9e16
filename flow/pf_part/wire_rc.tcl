source $::env(PLATFORM_DIR)/setRC.tcl

# The clock is routed from M4 up and its trunks run on M5, at about 19 ohm/um
# against the platform's 51 for clock estimates.
set_wire_rc -clock -layer M5
