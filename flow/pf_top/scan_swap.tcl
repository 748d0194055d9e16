# SCAN SWAP
# Every flop of the top's own logic becomes its mux-D scan twin of the same
# size and threshold. The first stage of each synchronizer stays a plain
# flop, so that no chain can start or end on it.
set block [ord::get_db_block]
set db [ord::get_db]
set skip_pattern $::env(TOP_SCAN_SKIP)

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> size vt] } {
    continue
  }
  if { [string match $skip_pattern [$inst getName]] } {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    utl::error FLW 821 "No scan twin for $master_name"
  }
  # The scan twin has two more pins, so swapMaster refuses it: build the
  # twin under the same name and move the nets over.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [lsearch -exact {POWER GROUND} [[$iterm getMTerm] getSigType]] < 0 } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_plain"
  set twin [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    set twin_iterm [$twin findITerm $pin]
    if { $twin_iterm == "NULL" } {
      utl::error FLW 822 "$scan_master has no pin $pin for $name"
    }
    $twin_iterm connect $net
  }
  odb::dbInst_destroy $inst
  incr swapped
}

# Every scan flop must keep its clock and data.
set open {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  foreach pin {CLK D} {
    if { [[$inst findITerm $pin] getNet] == "NULL" } {
      lappend open "[$inst getName]/$pin"
    }
  }
}

# Flops of any other kind would be left out of the chains.
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] \
       && ![string match $skip_pattern [$inst getName]] && [$master getType] != "BLOCK" } {
    lappend others "[$inst getName] ([$master getName])"
  }
}
if { [llength $others] > 0 } {
  utl::error FLW 823 "[llength $others] registers have no scan twin: [lrange $others 0 4]"
}
if { [llength $open] > 0 } {
  utl::error FLW 824 "[llength $open] scan flop pins lost their nets: [lrange $open 0 4]"
}
puts "Scan swap: $swapped flops swapped, $kept synchronizer first stages kept"
