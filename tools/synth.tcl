lassign $argv level out_dir file_list sdc
set extra [lrange $argv 4 end]
file mkdir $out_dir

set thread_count 4
if {[info exists ::env(SYNTH_THREADS)]} {
  set thread_count $::env(SYNTH_THREADS)
}
set_thread_count $thread_count

# LIBRARIES
# Slow corner, RVT first: the first file sets the units, and the SRAM views
# (in ns and pF) come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend libraries {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
  }
}
if {$level eq "pf_part"} {
  lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib
}
foreach library $libraries {
  read_liberty $library
}

set library_list [open $out_dir/libraries.txt w]
puts $library_list [join $libraries "\n"]
close $library_list

# BARRED CELLS
# Scan replaces every flop after the floorplan, so only flops with an SDFH or
# SDFL twin may be used: not DFFHQx4, DFFLQx4, the asynchronous DFFASRHQNx1 or
# the latches. Scan cells themselves come with the swap. The smallest sizes are
# barred as in the platform, because their pins crowd the M1 tracks.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# SOURCES
set sources [open $file_list]
set files [split [string trim [read $sources]] "\n"]
close $sources

set read_options [list -top $level]
foreach word $extra {
  if {[string first = $word] > 0} {
    lappend read_options -parameter $word
  } else {
    lappend read_options -blackbox $word
  }
}
read_rtl {*}$read_options {*}$files

# REGISTERS
# Registers keep their names and their stored polarity, and constant or equal
# ones stay, so that the sign-off comparison with the RTL pairs every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay as written, also where their enable is constant.
set clock_gates [get_cells -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# SYNTHESIS
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 40 > $out_dir/paths.txt
report_checks -path_count 400 -format end > $out_dir/endpoints.txt
report_check_types -violators > $out_dir/electrical.txt
report_memories > $out_dir/memories.txt
report_self_check > $out_dir/self_check.txt

# CELL COUNTS
# Standard cells are all but the macros and black boxes. Logic cells leave out buffers and
# ties too, as sign-off's size check counts them.
array set count {all 0 macros 0 blocks 0 gates 0 flops 0 buffers 0 inverters 0 ties 0 slvt 0 lvt 0 rvt 0}
set standard_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set kind [get_property $cell ref_name]
  set area [get_property $cell area]
  incr count(all)
  if {$area eq ""} {
    incr count(blocks)
    continue
  }
  if {[string match fakeram* $kind]} {
    incr count(macros)
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set standard_area [expr {$standard_area + $area}]
  if {[string match ICG* $kind]} {
    incr count(gates)
  } elseif {[string match DFF* $kind]} {
    incr count(flops)
  } elseif {[string match TIE* $kind]} {
    incr count(ties)
  } elseif {[get_property $cell is_buffer]} {
    incr count(buffers)
  } elseif {[get_property $cell is_inverter]} {
    incr count(inverters)
  }
  switch -glob -- $kind {
    *_SL { incr count(slvt) }
    *_L  { incr count(lvt) }
    *_R  { incr count(rvt) }
  }
}
set standard [expr {$count(all) - $count(macros) - $count(blocks)}]
set logic [expr {$standard - $count(buffers) - $count(ties)}]

set summary [open $out_dir/summary.txt w]
puts $summary "level            $level"
puts $summary "overrides        $extra"
puts $summary "standard_cells   $standard"
puts $summary "logic_cells      $logic"
puts $summary "flops            $count(flops)"
puts $summary "clock_gates      $count(gates)"
puts $summary "buffers          $count(buffers)"
puts $summary "inverters        $count(inverters)"
puts $summary "ties             $count(ties)"
puts $summary "macros           $count(macros)"
puts $summary "black_boxes      $count(blocks)"
puts $summary [format "standard_area    %.1f" $standard_area]
puts $summary [format "macro_area       %.1f" $macro_area]
puts $summary [format "rvt_share        %.3f" [expr {double($count(rvt)) / $standard}]]
puts $summary [format "lvt_share        %.3f" [expr {double($count(lvt)) / $standard}]]
puts $summary [format "slvt_share       %.3f" [expr {double($count(slvt)) / $standard}]]
# The estimate of the layout buffers the wide nets; the plain timing report does not.
set estimate [open $out_dir/estimate.txt]
set estimated_slack 1e30
foreach {line slack} [regexp -all -inline -line {^Path from .*slack (-?[0-9.]+)$} [read $estimate]] {
  set estimated_slack [expr {min($estimated_slack, $slack)}]
}
close $estimate
puts $summary [format "estimated_slack  %.1f" $estimated_slack]
puts $summary [format "worst_slack_ps   %.1f" [worst_slack -max]]
puts $summary [format "total_negative   %.1f" [total_negative_slack -max]]
close $summary

# NETLIST
write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv
