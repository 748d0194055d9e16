# Clock pins of the registers behind a cell of the trunk, through the
# tree's buffers and the clock gates.
proc clock_sinks_behind { driver } {
  set pins {}
  set frontier [list [[$driver findITerm Y] getNet]]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [string match ICG* [$master getName]] } {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif { [$master isSequential] } {
          lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        } elseif { [$inst findITerm Y] != "NULL" && [[$inst findITerm Y] getNet] != "NULL" } {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  if { [llength $pins] == 0 } {
    utl::error FLW 872 "No registers behind [$driver getName]"
  }
  return $pins
}
