# FIRST PLACEMENT
# The pins are fixed by the floorplan, so the flow skips its first global
# placement. The chains need places, so a plain wire-length placement runs here.
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![$inst isPlaced] } { incr unplaced }
}
if { $unplaced > 0 } {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# SCAN CHAINS
source $::env(PART_COMMON_DIR)/scan_stitch.tcl
set chains {}
for {set chain 0} {$chain < $::env(PART_SCAN_CHAINS)} {incr chain} {
  lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
stitch_scan_chains $chains $::env(PART_SCAN_SYNC_FIRST_STAGE) $::env(RESULTS_DIR)/scan_chains.txt
