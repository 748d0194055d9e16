# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, M5 straps upright and M6 straps across.
# The M6 straps are the partition's supply pins, joined by the top from M7.
# The rails are 18 nm wide, about 28 ohm/um for the pair, so the M5 straps
# stand 2.7 um apart and no cell is more than 1.35 um of rail from one. At
# 5.4 um the placed partition dropped 0.69% at its worst cell, over its 0.5%
# share of the drop; at 2.7 um it drops 0.34% (run part_place_01).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PART_PDN_M5_WIDTH) -spacing 0.072 \
  -pitch $::env(PART_PDN_M5_PITCH) -offset $::env(PART_PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(PART_PDN_M6_WIDTH) -spacing 0.096 \
  -pitch $::env(PART_PDN_M6_PITCH) -offset $::env(PART_PDN_M6_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACROS
# The SRAMs bring their supply on M4 bars across their width; the M5 straps
# of the core grid pass over them and drop onto every bar.
define_pdn_grid -name srams -voltage_domains CORE -macro -default \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
