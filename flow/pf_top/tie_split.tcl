# CONSTANT OUTPUTS
# Synthesis drives every output of one constant from a single tie cell
# through a buffer at each port, so that one net ran along the whole east
# edge and broke the slew limit at 13 slice address outputs (top_route_03).
# Each such port's buffer gets a tie cell of its own, which placement puts
# beside it. Instance and net names differ, because a netlist may not use one
# name for both.
set block [ord::get_db_block]

proc port_of_load { iterm } {
  set inst [$iterm getInst]
  if { $inst == "NULL" || ![string match BUF* [[$inst getMaster] getName]] } { return "" }
  foreach out [$inst getITerms] {
    if { ![$out isOutputSignal] || [$out getNet] == "NULL" } { continue }
    foreach bterm [[$out getNet] getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } { return $bterm }
    }
  }
  return ""
}

set split 0
foreach tie [$block getInsts] {
  set master [$tie getMaster]
  if { ![string match TIE* [$master getName]] } { continue }
  foreach output [$tie getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } { continue }
    set net [$output getNet]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if { $loads <= 1 } { continue }
    foreach load [$net getITerms] {
      if { $load == $output } { continue }
      set port [port_of_load $load]
      if { $port == "" } { continue }
      set stem [regsub -all {[^A-Za-z0-9_]} [$port getName] _]
      set own [odb::dbInst_create $block $master "const_tie_$stem"]
      set own_net [odb::dbNet_create $block "const_$stem"]
      $load disconnect
      $load connect $own_net
      [$own findITerm [[$output getMTerm] getName]] connect $own_net
      incr split
    }
    if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      $output disconnect
      odb::dbNet_destroy $net
      odb::dbInst_destroy $tie
      break
    }
  }
}
puts "Constant outputs: $split given a tie cell of their own"
