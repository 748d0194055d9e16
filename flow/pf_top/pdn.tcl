# GLOBAL CONNECTIONS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]

# TOP GRID
# Rails and the M5/M6 mesh feed the top's own rows in the columns, strips and
# channels; pdngen stops them at the partitions.
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}

# M7 carries single-width straps only, because a wider one would cover a
# reserved track (M7 takes widths of 0.032 or 0.160 um only). Each strap runs
# down the middle of the two free tracks between reserved ones, VDD and VSS in
# neighbouring groups: on a free track its end would sit 0.032 um beside the
# reserved wire, inside the end-of-line window, and pdngen drops it. A strap
# so takes two free tracks. The straps hold the via stacks from M8 to M6.
set m7 [[ord::get_db_tech] findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] m7_origin m7_count m7_step
set m7_width [expr {double([$m7 getWidth]) / $dbu}]
set m7_group [expr {3 * double($m7_step) / $dbu}]
set m7_pitch [expr {30 * $m7_group}]
set first_group [expr {int(ceil(($core_lx * $dbu - $m7_origin) / double(3 * $m7_step)))}]
set reserved_x [expr {double($m7_origin + 3 * $first_group * $m7_step) / $dbu}]
set m7_offset [expr {$reserved_x + $m7_group / 2.0 - $core_lx}]
# The straps run on to the die's edge. Ended at the core, they stopped flush
# with the last M8 strap, and the top row of V7 cuts had 4 nm of M7 beyond
# it (V7.M7.EN.1 wants 11, top_route_05).
add_pdn_stripe -grid {top} -layer {M7} -width $m7_width -spacing [expr {$m7_group - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset -starts_with POWER -extend_to_boundary

# M8 spreads the bump current across the outline.
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {3.8} -pitch {10.8} -offset {2.0} \
  -starts_with POWER

# M9 straps lie only under the bump pads of their own net: each rail's pads
# stand on a square grid, VSS's shifted by half a pitch in x and y, and every
# pad covers four straps.
set bump_pitch $::env(TOP_BUMP_PITCH)
set pad $::env(TOP_BUMP_PAD)
foreach net {VDD VSS} {
  set pad_x [lindex $::env(TOP_BUMP_${net}_ORIGIN) 0]
  foreach shift {-6.0 -2.0 2.0 6.0} {
    set offset [expr {$pad_x + $shift - $core_lx}]
    add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -pitch $bump_pitch -offset $offset -nets $net
  }
}

add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {top} -layers {M7 M8} -cut_pitch {0.078}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114}

# PARTITIONS
# The partitions' M6 pins meet the M7 straps that cross them.
define_pdn_grid -name {partition} -voltage_domains {CORE} -macro -cells $::env(TOP_PART_MASTER) \
  -grid_over_boundary -halo {1.08}
add_pdn_connect -grid {partition} -layers {M6 M7} -cut_pitch {0.078}
