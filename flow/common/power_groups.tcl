# The router's grid generator makes no via onto a minimum-width M6 or M7 wire, so these
# groups, their vias to every crossing supply shape of the same net and their pins are drawn
# here. Each via in vias comes with its cut pitch in um, and every and first count
# reserved-track periods.
proc add_power_groups {layer_name vias every first nets} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set layer [$tech findLayer $layer_name]
  set core [$block getCoreArea]
  set half_width [expr {[$layer getWidth] / 2}]

  # tracks of the layer, as reserve_tracks left them
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set routing Y
  } else {
    set routing X
  }
  set period [expr {[$grid getNumGridPatterns$routing] + 1}]
  lassign [$grid getGridPattern$routing 0] origin lines period_step
  set step [expr {$period_step / $period}]
  if {[llength $nets] != $period - 1} {
    error "[llength $nets] nets for the [expr {$period - 1}] free tracks of $layer_name"
  }

  # supply shapes of each net on the layers of the vias, as boxes
  set targets [dict create]
  foreach {via_name cut_pitch} $vias {
    set via [$tech findVia $via_name]
    if {[[$via getBottomLayer] getName] eq $layer_name} {
      set other [[$via getTopLayer] getName]
    } else {
      set other [[$via getBottomLayer] getName]
    }
    foreach net_name [lsort -unique $nets] {
      set net [$block findNet $net_name]
      set boxes {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq $other} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isBlock]} {
          continue
        }
        set transform [$inst getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach geometry [$mpin getGeometry] {
            if {[$geometry getTechLayer] ne "NULL" && [[$geometry getTechLayer] getName] eq $other} {
              set rect [odb::Rect]
              $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
              $transform apply $rect
              lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
          }
        }
      }
      dict set targets $via_name $net_name $boxes
    }
  }
  foreach net_name [lsort -unique $nets] {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
      $bterm setIoType INOUT
      $bterm setSigType [$net getSigType]
      $bterm setSpecial
    }
  }

  # wires, vias and pins, cuts across the width of each crossing shape
  set wires 0
  set cuts 0
  for {set track [expr {$first * $period}]} {$track < $lines * $period} {incr track [expr {$every * $period}]} {
    for {set index 0} {$index < [llength $nets]} {incr index} {
      set net_name [lindex $nets $index]
      set net [$block findNet $net_name]
      set center [expr {$origin + ($track + $index) * $step}]
      if {$routing eq "Y"} {
        if {$center - $half_width < [$core yMin] || $center + $half_width > [$core yMax]} {
          continue
        }
        set wire [list [$core xMin] [expr {$center - $half_width}] [$core xMax] [expr {$center + $half_width}]]
      } else {
        if {$center - $half_width < [$core xMin] || $center + $half_width > [$core xMax]} {
          continue
        }
        set wire [list [expr {$center - $half_width}] [$core yMin] [expr {$center + $half_width}] [$core yMax]]
      }
      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire $layer {*}$wire STRIPE
      set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
      odb::dbBox_create $bpin $layer {*}$wire
      $bpin setPlacementStatus FIRM
      incr wires

      foreach {via_name cut_pitch} $vias {
        set via [$tech findVia $via_name]
        set pitch [expr {round($cut_pitch * $units)}]
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] eq "CUT"} {
            set cut_width [expr {$routing eq "Y" ? [$box getDX] : [$box getDY]}]
          }
        }
        foreach box [dict get $targets $via_name $net_name] {
          lassign $box x_low y_low x_high y_high
          if {$routing eq "Y"} {
            if {$center < $y_low || $center > $y_high || $x_high <= [$core xMin] || $x_low >= [$core xMax]} {
              continue
            }
            set low $x_low
            set high $x_high
          } else {
            if {$center < $x_low || $center > $x_high || $y_high <= [$core yMin] || $y_low >= [$core yMax]} {
              continue
            }
            set low $y_low
            set high $y_high
          }
          set count [expr {max(1, ($high - $low - $cut_width) / $pitch + 1)}]
          set start [expr {($low + $high) / 2 - ($count - 1) * $pitch / 2}]
          for {set cut 0} {$cut < $count} {incr cut} {
            if {$routing eq "Y"} {
              odb::dbSBox_create $swire $via [expr {$start + $cut * $pitch}] $center STRIPE
            } else {
              odb::dbSBox_create $swire $via $center [expr {$start + $cut * $pitch}] STRIPE
            }
            incr cuts
          }
        }
      }
    }
  }
  puts "Drew $wires $layer_name supply wires with $cuts via cuts."
}
