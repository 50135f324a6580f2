# Every shape of a net's routing as {layer xMin yMin xMax yMax kind}, vias by their layers.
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

# Clock nets above the leaf buffers, found from the clock ports through buffers, inverters and
# gates: every net whose loads are all buffers or inverters. A net into clock gates, flops or
# memories is a leaf net, as the router's clock layer range has it.
proc clock_trunks {block} {
  set trunks {}
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend queue [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind ""
      if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName] -> kind]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
      if {$kind ne "BUF" && $kind ne "INV"} {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend trunks $net
    }
  }
  return $trunks
}

# A trunk's wire below the lowest clock layer, each piece as {near xMin yMin xMax yMax length
# layer}. A trunk reaches its buffers' pins through via stacks with short jogs, which must stay
# within reach (database units) of a pin to count as near.
proc low_trunk_wire {net lowest_clock_layer reach} {
  set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
  set pieces {}
  foreach shape [net_shapes $net] {
    lassign $shape layer_name x_low y_low x_high y_high kind
    if {$kind ne "wire" || ![regexp {^M(\d+)$} $layer_name -> level] || $level >= $lowest_clock_layer} {
      continue
    }
    set length [expr {max($x_high - $x_low, $y_high - $y_low) - min($x_high - $x_low, $y_high - $y_low)}]
    set near 0
    foreach pin $pins {
      if {$x_low <= [$pin xMax] + $reach && $x_high >= [$pin xMin] - $reach &&
          $y_low <= [$pin yMax] + $reach && $y_high >= [$pin yMin] - $reach} {
        set near 1
        break
      }
    }
    lappend pieces [list $near $x_low $y_low $x_high $y_high $length $layer_name]
  }
  return $pieces
}
