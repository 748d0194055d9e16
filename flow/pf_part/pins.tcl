source $::env(PART_COMMON_DIR)/pins.tcl

# Every pin lands a few nm off the die edge on its track, which is expected.
suppress_message PPL 70

# M6 carries the supply straps, so M6 pins sit between them.
set m6_straps [strap_intervals $::plan(core_ly) $::env(PART_PDN_M6_OFFSET) \
  $::env(PART_PDN_M6_WIDTH) 0.096 $::env(PART_PDN_M6_PITCH) $::plan(core_uy)]
set blocked [dict create M6 $m6_straps]

# NORTH EDGE
# Core-facing ports above the east logic: notices toward the tag banks in the
# west, back-probe results in the middle, victims over the intake and the
# victim buffer in the east.
set north_from [expr {$::plan(tag_row_ux) + 2.0}]
set north_to [expr {$::plan(core_ux) - 2.0}]
set north_ports [ports_in_order {
  fill_valid fill_set* fill_way* fill_tag* fill_install fill_credit
  probe_valid probe_hit probe_perr probe_inflight probe_addr*
  vic_valid vic_ready vic_dirty vic_addr* vic_data*
}]
place_edge_pins $north_ports north {M5} $north_from $north_to

# The clock arrives down the channel above the partition. Its pin sits where
# the tag row meets the east logic, between the two groups of registers.
place_edge_pins [ports_in_order {clk}] north {M5} \
  [expr {$::plan(tag_row_ux) - 1.0}] [expr {$::plan(tag_row_ux) + 1.0}]

# EAST EDGE
# Crossbar ports beside the victim buffer's output column, lookup ports above
# them; least significant bits southmost.
set east_ports [ports_in_order {
  l3v_data* l3v_addr* l3v_dirty l3v_entry* l3v_last l3v_valid
  l3v_credit l3v_slice_ready* l3v_done l3v_done_entry*
}]
set lookup_ports [ports_in_order {lk_valid lk_addr* lk_own lk_probed lk_inflight lk_hold}]
set east_span [expr {$::plan(core_uy) - $::plan(core_ly) - 2.0}]
set east_split [expr {$::plan(core_ly) + 1.0 + $east_span * [llength $east_ports] / ([llength $east_ports] + [llength $lookup_ports])}]
place_edge_pins $east_ports east {M4 M6} [expr {$::plan(core_ly) + 1.0}] $east_split $blocked
place_edge_pins $lookup_ports east {M4 M6} $east_split [expr {$::plan(core_uy) - 1.0}] $blocked

# WEST EDGE
# Register, reset and test ports face the top's west column, which holds the
# register block, the reset distribution and the top's scan ports. The tag
# macros fill the edge below M5, so these pins are on M6.
set west_ports [ports_in_order {
  scan_in[0] scan_out[0] rst_n scan_en test_mode
  cfg_inject diag_valid diag_set* diag_way* diag_rvalid diag_rdata*
  evt_victim evt_notice evt_probe evt_perr evt_perr_set* evt_perr_ways* evt_hold evt_inject
  init_busy scan_in[1] scan_out[1]
}]
place_edge_pins $west_ports west {M6} [expr {$::plan(core_ly) + 1.0}] [expr {$::plan(core_uy) - 1.0}] $blocked

# Every signal port must have a place now.
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } { continue }
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 913 "Port [$bterm getName] has no place in the pin plan"
  }
}
