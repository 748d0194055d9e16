# CLOCK ARRIVAL BY BRANCH OF THE TRUNK
# Mean clock arrival at the registers behind each region tap, and arrival at
# each partition's clock pin, at the slow corner, written as a table for
# scripts/clock_offsets.py. CLOCK_BRANCH_MODE "estimate" reads the tree
# step's database and estimates its wires as the tree step does (placement,
# clock wires at M5's values); "extracted" reads the routed database with
# the parasitics of the top's sign-off run. The two tables together give the
# balance step the excess of its estimate on each branch.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {R L SL} {
  foreach file [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                  OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                  SEQ_${vt}VT_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $::env(PART_LIB)
read_db $::env(CLOCK_BRANCH_DB)
read_sdc $::env(CLOCK_BRANCH_SDC)
set_propagated_clock [all_clocks]
# Arrivals are read without the constraints' derates, as sign-off reads the
# mean arrival and as the partition's views give their registers' mean.
unset_timing_derate
source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(CLOCK_BRANCH_MODE) {
  estimate {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  extracted {
    read_spef $::env(CLOCK_BRANCH_SPEF)
  }
  default {
    error "CLOCK_BRANCH_MODE must be estimate or extracted"
  }
}
source $::env(TOP_FLOW_DIR)/clock_sinks.tcl
set block [ord::get_db_block]
set stream [open $::env(CLOCK_BRANCH_TABLE) w]
puts $stream "branch\tsinks\tarrival_ps"
foreach region {west east north south} {
  set pins [clock_sinks_behind [$block findInst clock_tap_$region]]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  puts $stream [format "%s\t%d\t%.2f" $region [llength $pins] [expr {$sum / [llength $pins]}]]
}
for {set core 0} {$core < 8} {incr core} {
  puts $stream [format "part%d\t1\t%.2f" $core [get_property [get_pins u_part$core/clk] arrival_max_rise]]
}
close $stream
puts "Clock branches ($::env(CLOCK_BRANCH_MODE)) written to $::env(CLOCK_BRANCH_TABLE)"
