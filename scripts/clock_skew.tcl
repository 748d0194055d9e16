source [file join [file dirname [info script]] load_layout.tcl]

# CLOCK SINKS
# One line a clock pin of a register or macro: clock, master, pin, early and
# late arrival of the rising edge in ps. A pin that no rising clock edge
# reaches is written with dashes. Clock gates drive clocks and are no sinks.
set output [open $::env(CHECK_OUTPUT) w]
puts $output "# corner $::env(CHECK_CORNER)"
set pattern {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)}
set sink_names {}
foreach pin [all_registers -clock_pins] {
  set instance [get_property $pin instance]
  set drives_clock 0
  foreach output_pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    if {[get_property $output_pin is_clock]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} continue

  set master [get_property $instance ref_name]
  set name [get_full_name $pin]
  dict set sink_names $name 1
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set found 0
  foreach {line clock early late} [regexp -all -inline -line $pattern $text] {
    puts $output [join [list $clock $master $name $early $late] "\t"]
    incr found
  }
  if {!$found} {
    puts $output [join [list - $master $name - -] "\t"]
  }
}

# PARTITION CLOCK PINS
# The first cells on each partition's clock net give the top's insertion
# delay at the partition's edge.
foreach instance $partitions {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk] -filter "direction == input"] {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    foreach {line clock early late} [regexp -all -inline -line $pattern $text] {
      puts $output "# edge $instance $clock [get_full_name $pin] $early $late"
    }
  }
}

# CLOCK BRANCHES
# Each of the top's own sinks by the region tap of the trunk that feeds it,
# found by walking the clock nets down through the tree's buffers and gates.
if {[llength $partitions]} {
  set taps [get_cells -quiet clock_tap_*]
  foreach tap $taps {
    set tap_name [get_full_name $tap]
    if {[string match clock_tap_part* $tap_name] || [string match *_pad* $tap_name]} continue
    set frontier [get_nets -quiet -of_objects [get_pins -of_objects $tap -filter "direction == output"]]
    set seen {}
    while {[llength $frontier]} {
      set next {}
      foreach net $frontier {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set instance [get_property $pin instance]
          set instance_name [get_full_name $instance]
          if {[dict exists $seen $instance_name]} continue
          dict set seen $instance_name 1
          set name [get_full_name $pin]
          if {[dict exists $sink_names $name]} {
            puts $output "# branch $tap_name $name"
          } else {
            lappend next {*}[get_nets -quiet -of_objects [get_pins -quiet -of_objects $instance -filter "direction == output"]]
          }
        }
      }
      set frontier $next
    }
  }
}

# REGISTER PAIRS
# The worst path into every capturing register of each group, at setup and
# at hold, with the clock pins that launch and capture it. A port launches
# or captures at the reference pin of its budget.
proc write_pairs {stream group delay paths} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set ends [find_timing_paths -path_delay $delay {*}$paths -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    if {[llength [get_ports -quiet $start]]} {
      set launch [get_full_name $::port_reference([get_name [get_property $end startpoint_clock]])]
    } else {
      set launch -
      foreach pin [get_pins -of_objects [get_property [get_property $end startpoint] instance]] {
        if {[dict exists $::sink_names [get_full_name $pin]]} {
          set launch [get_full_name $pin]
        }
      }
    }
    if {[llength [get_ports -quiet $finish]]} {
      set capture [get_full_name $::port_reference([get_name [get_property $end endpoint_clock]])]
    } else {
      set capture [get_full_name [get_property $end endpoint_clock_pin]]
    }
    puts $stream "# pair $group $check [format %.2f [get_property $end slack]] $start $finish $launch $capture"
  }
}

if {[llength $partitions]} {
  set members [dict create crossbar {} slice {} arbiter {} broadcast {}]
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[string match u_vic_xbar.g_out* $name]} {
      dict lappend members slice $cell
    } elseif {[string match u_vic_xbar.* $name]} {
      dict lappend members crossbar $cell
    } elseif {[string match u_lk_arb.* $name]} {
      dict lappend members arbiter $cell
    } elseif {[string match u_lk_bcast.* $name]} {
      dict lappend members broadcast $cell
    }
  }
  set partition_pins [get_pins -of_objects [get_cells $partitions]]
  set interfaces [dict create \
    core_north {core0_* core1_* core2_* core3_*} \
    core_south {core4_* core5_* core6_* core7_*} \
    slice_east {l3s*} \
    register_west {s_axil_* reg_phase}]
  foreach delay {max min} {
    dict for {interface patterns} $interfaces {
      set ports [get_ports $patterns]
      set inputs [get_ports -quiet -filter "direction == input" $ports]
      set outputs [get_ports -quiet -filter "direction == output" $ports]
      if {[llength $inputs]} {
        write_pairs $output ${interface}_in $delay [list -from $inputs]
      }
      if {[llength $outputs]} {
        write_pairs $output ${interface}_out $delay [list -to $outputs]
      }
    }
    write_pairs $output crossbar_slice $delay [list -from [dict get $members crossbar] -to [dict get $members slice]]
    write_pairs $output arbiter_broadcast $delay [list -from [dict get $members arbiter] -to [dict get $members broadcast]]
    write_pairs $output broadcast_partition $delay [list -from [dict get $members broadcast] -through $partition_pins]
  }
}

# MACRO COUNT
foreach pattern $::env(CHECK_MACROS) {
  set count [llength [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"]]
  puts $output "# instances $pattern $count"
}
puts $output "# unannotated_loaded [llength $unannotated_loaded]"
puts $output "# end"
close $output
