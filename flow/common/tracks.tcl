# A reserved track is taken out of the grid and also covered by an obstruction one wire wide,
# since the router may still jog across it in the wrong direction.
proc reserve_tracks {layer_name period} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]

  # a horizontal layer routes on tracks at y positions
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set routing Y
    set crossing X
  } else {
    set routing X
    set crossing Y
  }
  lassign [$grid getGridPattern$routing 0] origin count step
  set crossing_patterns {}
  for {set index 0} {$index < [$grid getNumGridPatterns$crossing]} {incr index} {
    lappend crossing_patterns [$grid getGridPattern$crossing $index]
  }

  # the same grid without the reserved tracks
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  foreach pattern $crossing_patterns {
    $grid addGridPattern$crossing {*}$pattern
  }
  for {set offset 0} {$offset < $period - 1} {incr offset} {
    set lines [expr {($count - $offset + $period - 1) / $period}]
    $grid addGridPattern$routing [expr {$origin + $offset * $step}] $lines [expr {$step * $period}]
  }

  # obstructions on the reserved tracks
  set half_width [expr {[$layer getWidth] / 2.0}]
  set reserved 0
  for {set track [expr {$period - 1}]} {$track < $count} {incr track $period} {
    set center [expr {$origin + $track * $step}]
    set low [expr {($center - $half_width) / $units}]
    set high [expr {($center + $half_width) / $units}]
    if {$routing eq "Y"} {
      set region [list [expr {[$die xMin] / double($units)}] $low [expr {[$die xMax] / double($units)}] $high]
    } else {
      set region [list $low [expr {[$die yMin] / double($units)}] $high [expr {[$die yMax] / double($units)}]]
    }
    create_obstruction -region $region -layer $layer_name
    incr reserved
  }
  puts "Reserved $reserved of $count $layer_name tracks, one in $period."
}
