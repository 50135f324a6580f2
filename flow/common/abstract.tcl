read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# The abstract of a level keeps open, on the layer named by ABSTRACT_OPEN_LAYER, only the tracks
# that the level reserves for routes over it: M6 over the tile, M7 over the block.
set design $::env(DESIGN_NAME)
set layer_name $::env(ABSTRACT_OPEN_LAYER)

# reserved tracks: the places at the layer's pitch that the track grid skips. Along a horizontal
# layer positions are y, along a vertical one x.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer $layer_name]
set grid [$block findTrackGrid $layer]
set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
set axis [expr {$horizontal ? "Y" : "X"}]
if {$horizontal} {
  set die_low [$die yMin]
  set die_high [$die yMax]
} else {
  set die_low [$die xMin]
  set die_high [$die xMax]
}
set kept {}
set origins {}
for {set index 0} {$index < [$grid getNumGridPatterns$axis]} {incr index} {
  lassign [$grid getGridPattern$axis $index] origin count step
  lappend origins $origin
  for {set track 0} {$track < $count} {incr track} {
    dict set kept [expr {$origin + $track * $step}] 1
  }
}
set origins [lsort -integer $origins]
set pitch [expr {[lindex $origins 1] - [lindex $origins 0]}]
set reserved {}
for {set position [lindex $origins 0]} {$position < $die_high} {incr position $pitch} {
  if {![dict exists $kept $position]} {
    lappend reserved $position
  }
}
if {[llength $reserved] == 0} {
  error "no reserved tracks in the $layer_name grid"
}

# supply pins on the layer, as their spans across and along it
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $layer_name} {
        if {$horizontal} {
          lappend supply_pins [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        } else {
          lappend supply_pins [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }
}

# The layer is blocked between reserved tracks, a wire and its spacing clear of each, except
# where the free tracks carry the supply pins, which are blocked only beyond the pins' ends, up
# to the die's sides. The parent may then route on every reserved track and nowhere else.
set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set edges [concat [expr {$die_low - $clearance}] $reserved [expr {$die_high + $clearance}]]
set blocked {}
for {set index 1} {$index < [llength $edges]} {incr index} {
  set low [expr {[lindex $edges [expr {$index - 1}]] + $clearance}]
  set high [expr {[lindex $edges $index] - $clearance}]
  if {$high <= $low} {
    continue
  }
  if {$horizontal} {
    set along_low [$die xMin]
    set along_high [$die xMax]
  } else {
    set along_low [$die yMin]
    set along_high [$die yMax]
  }
  set supply 0
  set pin_low $along_high
  set pin_high $along_low
  foreach pin $supply_pins {
    if {[lindex $pin 0] < $high && [lindex $pin 1] > $low} {
      set supply 1
      set pin_low [expr {min($pin_low, [lindex $pin 2])}]
      set pin_high [expr {max($pin_high, [lindex $pin 3])}]
    }
  }
  if {!$supply} {
    set spans [list $along_low $along_high]
  } else {
    set spans [list $along_low $pin_low $pin_high $along_high]
  }
  foreach {span_low span_high} $spans {
    if {$span_high > $span_low} {
      if {$horizontal} {
        set rect [list $span_low $low $span_high $high]
      } else {
        set rect [list $low $span_low $high $span_high]
      }
      lappend blocked [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {expr {double($value) / $units}}]]
    }
  }
}

# The abstract blocks every layer that the level uses, and the open layer's blockage is then
# replaced.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer_name} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$design.full.lef
set full [open $::env(VIEWS)/$design.full.lef]
set lines [split [read $full] "\n"]
close $full
set abstract [open $::env(VIEWS)/$design.lef w]
set section ""
set current ""
set written 0
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}

# Supply pins go out in pieces of about 2 um along their length. The parent's drop analysis
# draws a block's current at the middle of each pin shape, which for a pin of whole wires put
# the tile's current at the middle of each M6 wire, up to 2 um from the parent's via stacks.
set pin ""
set piece 2.048
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp "^\\s*END\\s+$pin\\s*$" $line]} {
    set pin ""
  }
  if {$pin in $supplies && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    set along [expr {abs($x1 - $x0) >= abs($y1 - $y0) ? "x" : "y"}]
    set low [expr {round(1000 * ($along eq "x" ? $x0 : $y0))}]
    set high [expr {round(1000 * ($along eq "x" ? $x1 : $y1))}]
    set count [expr {max(1, round(($high - $low) / (1000 * $piece)))}]
    for {set index 0} {$index < $count} {incr index} {
      set start [expr {($low + round($index * ($high - $low) / double($count))) / 1000.0}]
      set end [expr {($low + round(($index + 1) * ($high - $low) / double($count))) / 1000.0}]
      if {$along eq "x"} {
        puts $abstract [format "%sRECT %.3f %s %.3f %s ;" $indent $start $y0 $end $y1]
      } else {
        puts $abstract [format "%sRECT %s %.3f %s %.3f ;" $indent $x0 $start $x1 $end]
      }
    }
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> current]} {
    if {$current eq $layer_name} {
      puts $abstract $line
      puts $abstract [join $blocked "\n"]
      set written 1
      continue
    }
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    if {!$written} {
      puts $abstract "    LAYER $layer_name ;"
      puts $abstract [join $blocked "\n"]
      set written 1
    }
    set section ""
  }
  if {$section eq "obs" && $current eq $layer_name && [regexp {^\s*RECT} $line]} {
    continue
  }
  puts $abstract $line
}
close $abstract
file delete $::env(VIEWS)/$design.full.lef
puts "Abstract: $layer_name blocked in [llength $blocked] stretches, [llength $reserved] reserved tracks open."

# pin order: each signal pin's name, direction, layer and center in um, west to east
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName]]
  }
}
set order [open $::env(VIEWS)/$design.pins w]
foreach pin [lsort -integer -index 0 $pins] {
  lassign $pin x y name direction layer_name
  puts $order [format "%s %s %s %.3f %.3f" $name $direction $layer_name [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
close $order
