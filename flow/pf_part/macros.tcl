source $::env(PART_FLOW_DIR)/plan.tcl

# TAG MACROS
# Both macros of a bank sit under one bank instance, so they are paired by
# the hierarchy above their wrapper.
proc parent_scope { name } {
  set parts [split [string map {/ .} $name] .]
  return [join [lrange $parts 0 end-2] .]
}

set tag_insts {}
set victim_insts {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend tag_insts [$inst getName] }
    fakeram7_64x256 { lappend victim_insts [$inst getName] }
  }
}

set banks [dict create]
foreach name [lsort -dictionary $tag_insts] {
  dict lappend banks [parent_scope $name] $name
}
if { [dict size $banks] != 4 } {
  utl::error FLW 901 "Expected 4 tag banks of fakeram_256x128, found [dict size $banks]: [dict keys $banks]"
}

set bank 0
foreach scope [lsort -dictionary [dict keys $banks]] {
  set pair [dict get $banks $scope]
  if { [llength $pair] != 2 } {
    utl::error FLW 902 "Bank $scope holds [llength $pair] tag macros, not 2"
  }
  lassign $pair west_name east_name
  # West macro mirrored so that its pins face east into the channel.
  place_macro -macro_name $west_name -location [list $::plan(bank$bank,west_x) $::plan(tag_y)] \
    -orientation MY -exact
  place_macro -macro_name $east_name -location [list $::plan(bank$bank,east_x) $::plan(tag_y)] \
    -orientation R0 -exact
  puts "Bank $bank ($scope): $west_name MY at $::plan(bank$bank,west_x), $east_name R0 at $::plan(bank$bank,east_x)"
  incr bank
}

# VICTIM BUFFER
if { [llength $victim_insts] != 1 } {
  utl::error FLW 903 "Expected one fakeram7_64x256, found [llength $victim_insts]"
}
set victim_name [lindex $victim_insts 0]
place_macro -macro_name $victim_name -location [list $::plan(victim_x) $::plan(victim_y)] \
  -orientation MY -exact
puts "Victim buffer: $victim_name MY at $::plan(victim_x) $::plan(victim_y)"

foreach name [concat $tag_insts $victim_insts] {
  [$block findInst $name] setPlacementStatus FIRM
}
