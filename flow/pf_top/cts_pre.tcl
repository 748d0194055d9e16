source $::env(TOP_FLOW_DIR)/clock_trunk.tcl

# REGIONS
# The regions have placed their units. Buffers that the tree builder adds
# join no group and are kept out of fenced regions, which once left the
# crossbar's leaf buffers 35 um away at the die edge with 130 ps of clock
# slew, so the regions go before the tree and later steps legalize in place.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Clock wires are estimated on M5, whose resistance is about a third of the
# platform's default estimate.
set_wire_rc -clock -layer M5
