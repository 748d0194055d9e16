# PARTITION VIEWS OF THE ROUTED LAYOUT
# One session for each corner, with only that corner's libraries loaded, so
# that no view takes delays of another corner. The parasitics are those of
# the partition's sign-off run, because the top balances its tree to the
# views' insertion delay, and the router's own extraction put the clock 75
# ps earlier at SS than sign-off's does. The constraints have no driving
# cells, since the model would count the port's driver into every arc. Each
# file is written under a temporary name and then renamed, because the top's
# flow may read the views at any time.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PART_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PART_VIEW_SPEF)

set corner [lindex $::env(CORNERS) 0]
set view $::env(PART_VIEW_DIR)/pf_part_$corner.lib
write_timing_model -library_name pf_part_$corner $view.new
file rename -force $view.new $view
# The mean clock arrival of the registers after the clock pin goes beside
# the view: the top's balance step aims the partition's registers with it.
set latency [format "%.1f" [mean_clock_arrival clk]]
set stream [open $::env(PART_VIEW_DIR)/pf_part_$corner.clock.new w]
puts $stream "register_clock_arrival_mean_ps $latency"
close $stream
file rename -force $::env(PART_VIEW_DIR)/pf_part_$corner.clock.new $::env(PART_VIEW_DIR)/pf_part_$corner.clock
puts [format "VIEW %s register_clock_arrival_mean_ps %s" $corner $latency]

if { $corner == "slow" } {
  # The top's static drop analysis hangs a block's whole current on the
  # centre of each pin shape. Whole M6 straps put the 95 mA of a partition on
  # 17 points and read 7.1% at the top (top_route_03), where the partition
  # really draws it at every M5 strap. Each M6 strap is therefore written in
  # pieces of the M5 pitch, and neighbours overlap by 0.2 um, so that every
  # M7 strap of the top crosses one piece whole. The union is unchanged.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set piece [expr {round($::env(PART_PDN_M5_PITCH) * $dbu)}]
  set overlap [expr {round(0.1 * $dbu)}]
  foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
    set pieces 0
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus FIRM
      if { $x1 - $x0 >= $y1 - $y0 } {
        for {set x $x0} {$x < $x1} {incr x $piece} {
          odb::dbBox_create $bpin $layer [expr {max($x0, $x - $overlap)}] $y0 \
            [expr {min($x1, $x + $piece + $overlap)}] $y1
          incr pieces
        }
      } else {
        for {set y $y0} {$y < $y1} {incr y $piece} {
          odb::dbBox_create $bpin $layer $x0 [expr {max($y0, $y - $overlap)}] \
            $x1 [expr {min($y1, $y + $piece + $overlap)}]
          incr pieces
        }
      }
    }
    puts [format "VIEW %s pin %s straps %d pieces %d" $corner $supply [llength $boxes] $pieces]
  }

  set abstract $::env(PART_VIEW_DIR)/pf_part.lef
  write_abstract_lef -bloat_occupied_layers $abstract.new
  file rename -force $abstract.new $abstract
}
