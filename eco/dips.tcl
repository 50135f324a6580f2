proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set walker [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
      }
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
    }
  }
  return $shapes
}

# A dip is trunk wire below the clock layers more than a micron from the net's pins. Pieces of a
# net within a micron of each other form one site.
proc dip_sites {net} {
  global lowest_clock_layer reach
  set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
  set pieces {}
  foreach shape [net_shapes $net] {
    lassign $shape layer_name x_low y_low x_high y_high kind
    if {$kind ne "wire" || ![regexp {^M(\d+)$} $layer_name -> level] || $level >= $lowest_clock_layer} {
      continue
    }
    set near 0
    foreach pin $pins {
      if {$x_low <= [$pin xMax] + $reach && $x_high >= [$pin xMin] - $reach &&
          $y_low <= [$pin yMax] + $reach && $y_high >= [$pin yMin] - $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend pieces [list $x_low $y_low $x_high $y_high [expr {max($x_high - $x_low, $y_high - $y_low) - min($x_high - $x_low, $y_high - $y_low)}] $layer_name]
    }
  }
  set sites {}
  foreach piece $pieces {
    lassign $piece x_low y_low x_high y_high length layer_name
    set merged {}
    set kept {}
    foreach site $sites {
      lassign $site sx_low sy_low sx_high sy_high slength slayers
      if {$x_low <= $sx_high + $reach && $x_high >= $sx_low - $reach && $y_low <= $sy_high + $reach && $y_high >= $sy_low - $reach} {
        set x_low [expr {min($x_low, $sx_low)}]
        set y_low [expr {min($y_low, $sy_low)}]
        set x_high [expr {max($x_high, $sx_high)}]
        set y_high [expr {max($y_high, $sy_high)}]
        set length [expr {$length + $slength}]
        set layer_name [lsort -unique [concat $layer_name $slayers]]
      } else {
        lappend kept $site
      }
    }
    set sites [concat $kept [list [list $x_low $y_low $x_high $y_high $length $layer_name]]]
  }
  return $sites
}

