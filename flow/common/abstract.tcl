read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# reserved M6 tracks: the places at the layer's pitch that the track grid skips
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M6]
set grid [$block findTrackGrid $layer]
set kept {}
set origins {}
for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
  lassign [$grid getGridPatternY $index] origin count step
  lappend origins $origin
  for {set track 0} {$track < $count} {incr track} {
    dict set kept [expr {$origin + $track * $step}] 1
  }
}
set origins [lsort -integer $origins]
set pitch [expr {[lindex $origins 1] - [lindex $origins 0]}]
set reserved {}
for {set position [lindex $origins 0]} {$position < [$die yMax]} {incr position $pitch} {
  if {![dict exists $kept $position]} {
    lappend reserved $position
  }
}
if {[llength $reserved] == 0 || [$layer getDirection] ne "HORIZONTAL"} {
  error "no reserved tracks in the M6 grid"
}

# supply pins on M6
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend supply_pins [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
}

# M6 is blocked between reserved tracks, a wire and its spacing clear of each, except where the
# free tracks carry the supply pins, which are blocked only beyond the pins' ends, up to the
# tile's sides. The top may then route on every reserved track and nowhere else over the tile.
set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set edges [concat [expr {[$die yMin] - $clearance}] $reserved [expr {[$die yMax] + $clearance}]]
set blocked {}
for {set index 1} {$index < [llength $edges]} {incr index} {
  set low [expr {[lindex $edges [expr {$index - 1}]] + $clearance}]
  set high [expr {[lindex $edges $index] - $clearance}]
  if {$high <= $low} {
    continue
  }
  set supply 0
  set pin_low [$die xMax]
  set pin_high [$die xMin]
  foreach pin $supply_pins {
    if {[lindex $pin 0] < $high && [lindex $pin 1] > $low} {
      set supply 1
      set pin_low [expr {min($pin_low, [lindex $pin 2])}]
      set pin_high [expr {max($pin_high, [lindex $pin 3])}]
    }
  }
  if {!$supply} {
    set spans [list [$die xMin] [$die xMax]]
  } else {
    set spans [list [$die xMin] $pin_low $pin_high [$die xMax]]
  }
  foreach {span_low span_high} $spans {
    if {$span_high > $span_low} {
      lappend blocked [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($span_low) / $units}] \
        [expr {double($low) / $units}] [expr {double($span_high) / $units}] [expr {double($high) / $units}]]
    }
  }
}

# The abstract blocks every layer that the tile uses, and its M6 blockage is then replaced.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/rtr_tile.full.lef
set full [open $::env(VIEWS)/rtr_tile.full.lef]
set lines [split [read $full] "\n"]
close $full
set abstract [open $::env(VIEWS)/rtr_tile.lef w]
set section ""
set current ""
set written 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> current]} {
    if {$current eq "M6"} {
      puts $abstract $line
      puts $abstract [join $blocked "\n"]
      set written 1
      continue
    }
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    if {!$written} {
      puts $abstract "    LAYER M6 ;"
      puts $abstract [join $blocked "\n"]
      set written 1
    }
    set section ""
  }
  if {$section eq "obs" && $current eq "M6" && [regexp {^\s*RECT} $line]} {
    continue
  }
  puts $abstract $line
}
close $abstract
file delete $::env(VIEWS)/rtr_tile.full.lef
puts "Abstract: M6 blocked in [llength $blocked] stretches, [llength $reserved] reserved tracks open."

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
set order [open $::env(VIEWS)/rtr_tile.pins w]
foreach pin [lsort -integer -index 0 $pins] {
  lassign $pin x y name direction layer_name
  puts $order [format "%s %s %s %.3f %.3f" $name $direction $layer_name [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
close $order
