# SCAN FLOP SWAP
# Each plain rising-edge flop becomes the mux-D scan flop of the same drive.
# The kit's scan flops have pins the plain ones lack, so the instance is
# rebuilt under its own name on its own nets. Both kinds give QN = !D in
# functional mode, so no data changes polarity.
proc swap_to_scan_flops { scan_enable_port } {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set enable_bterm [$block findBTerm $scan_enable_port]
  if { $enable_bterm == "NULL" || [$enable_bterm getNet] == "NULL" } {
    utl::error FLW 921 "No scan enable port $scan_enable_port"
  }
  set enable_net [$enable_bterm getNet]

  set plain {}
  set unscanned {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] || [$master isBlock] } { continue }
    set name [$master getName]
    if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $name] } {
      lappend plain $inst
    } elseif { ![regexp {^(SDFH|ICG)} $name] } {
      lappend unscanned "[$inst getName] ($name)"
    }
  }
  if { [llength $unscanned] > 0 } {
    utl::error FLW 922 "Flops without a scan twin: [lrange $unscanned 0 9]"
  }

  set count 0
  foreach inst $plain {
    regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavour
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
    if { $scan_master == "NULL" } {
      utl::error FLW 923 "No SDFHx${drive}_ASAP7_75t_${flavour} for [$inst getName]"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    if { $dont_touch } { $scan_inst setDoNotTouch 1 }
    incr count
  }
  utl::info FLW 920 "Swapped $count flops to scan flops"
  return $count
}
