read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

set design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set monitor_layers {M1 M2 M3 M4 M5}

proc microns {value} {
  format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $a 2] > [lindex $b 0] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $a 3] > [lindex $b 1]}
}

# keep-out: the placement blockage that the M1 to M5 obstructions cover exactly
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set obstructed {}
  foreach obstruction [$block getObstructions] {
    set other [$obstruction getBBox]
    if {[list [$other xMin] [$other yMin] [$other xMax] [$other yMax]] eq $rect} {
      lappend obstructed [[$other getTechLayer] getName]
    }
  }
  if {[lsort $obstructed] eq $monitor_layers} {
    set keepout $rect
  }
}
if {$keepout eq ""} {
  error "no placement blockage obstructed on M1 to M5"
}
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top

# channel: the blockage under the keep-out, down to the south edge
set channel {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == $keepout_left && [$box xMax] == $keepout_right &&
      [$box yMin] == [$die yMin] && [$box yMax] == $keepout_bottom} {
    set channel [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$channel eq ""} {
  error "no placement blockage under the keep-out down to the south edge"
}

# Shapes are gathered from a micron below the die, because rails and pins at the south edge
# reach past it.
set strip [list $keepout_left [expr {[$die yMin] - $units}] $keepout_right $keepout_top]
set shapes {}
proc gather {kind layer rect name} {
  global shapes strip
  if {[overlaps $rect $strip]} {
    lappend shapes [list $kind $layer {*}$rect $name]
  }
}

# supply wires and their vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach box [$sbox getViaBoxes] {
          gather supply [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$net getName]
        }
      } else {
        gather supply [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] [$net getName]
      }
    }
  }
}

# signal wires and vias
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      gather wire [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] [$net getName]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set via_box [$via getBBox]
    set x [expr {[$shape xMin] - [$via_box xMin]}]
    set y [expr {[$shape yMin] - [$via_box yMin]}]
    foreach box [$via getBoxes] {
      gather via [[$box getTechLayer] getName] \
        [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] [$net getName]
    }
  }
}

# block pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      gather pin [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$bterm getName]
    }
  }
}

# Instances count by their outline on every layer up to M5, a tile on M6 too: the tile's own
# abstract blocks those layers over its whole outline.
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set master [$inst getMaster]
  if {![overlaps $rect $strip]} {
    continue
  }
  set kind [expr {[$master isBlock] ? "tile" : "cell"}]
  foreach box [$master getObstructions] {
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
      error "[$master getName] has an obstruction outside its outline"
    }
  }
  foreach layer [expr {[$master isBlock] ? [concat $monitor_layers M6] : $monitor_layers}] {
    gather $kind $layer $rect "[$inst getName] ([$master getName])"
  }
}

# rows, which would take cells, and obstructions other than those of the keep-out and of the
# settled stretches of the channel
foreach row [$block getRows] {
  set box [$row getBBox]
  gather row placement [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$row getName]
}
set settled {}
foreach {layer low high} $::env(KEEPOUT_CHANNEL) {
  lappend settled [list $layer [expr {round($low * $units)}] [$die yMin] [expr {round($high * $units)}] $keepout_bottom]
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set layer [[$box getTechLayer] getName]
  if {$rect ne $keepout && [list $layer {*}$rect] ni $settled} {
    gather obstruction $layer $rect ""
  }
}

# inventory: every shape on M1 to M6 and every row in the keep-out or the channel under it
set regions [list keepout $keepout channel $channel]
set counts {}
puts "Keep-out x [microns $keepout_left] to [microns $keepout_right], y [microns $keepout_bottom] to [microns $keepout_top] um"
foreach item [lsort -index 1 $shapes] {
  lassign $item kind layer x0 y0 x1 y1 name
  if {$layer ni [concat $monitor_layers M6 placement]} {
    continue
  }
  foreach {region rect} $regions {
    if {$region eq "channel"} {
      set rect [lreplace $rect 1 1 [lindex $strip 1]]
    }
    if {[overlaps [list $x0 $y0 $x1 $y1] $rect]} {
      dict lappend counts "$region $layer $kind" $name
      if {$layer ne "M6"} {
        puts [format "Shape %-8s %-9s %-11s %9s %9s %9s %9s  %s" $region $layer $kind \
          [microns $x0] [microns $y0] [microns $x1] [microns $y1] $name]
      }
    }
  }
}
foreach key [lsort [dict keys $counts]] {
  set names [dict get $counts $key]
  puts "Count $key [llength $names] shapes of [llength [lsort -unique $names]] nets or objects"
}

# The keep-out opens on a layer only where the block has nothing inside it, and any shape there
# stops the step, because the monitor's own metal would meet it.
foreach item $shapes {
  lassign $item kind layer x0 y0 x1 y1 name
  if {$layer in [concat $monitor_layers placement] && [overlaps [list $x0 $y0 $x1 $y1] $keepout]} {
    error "[string trim "$kind $name"] on $layer lies inside the keep-out"
  }
}

# The channel opens on a layer as the widest stretch across it that no shape of that layer
# crosses from the south edge up to the keep-out, so the SoC can route along it to the monitor.
set corridors {}
foreach layer $monitor_layers {
  set taken {}
  foreach item $shapes {
    lassign $item kind shape_layer x0 y0 x1 y1
    if {$shape_layer eq $layer && $y0 < $keepout_bottom} {
      lappend taken [list [expr {max($x0, $keepout_left)}] [expr {min($x1, $keepout_right)}]]
    }
  }
  set best {}
  set start $keepout_left
  foreach span [concat [lsort -integer -index 0 $taken] [list [list $keepout_right $keepout_right]]] {
    lassign $span low high
    if {$low > $start && ($best eq "" || $low - $start > [lindex $best 1] - [lindex $best 0])} {
      set best [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$best ne ""} {
    dict set corridors $layer $best
    puts "Channel $layer open at x [microns [lindex $best 0]] to [microns [lindex $best 1]] um"
  } else {
    puts "Channel $layer closed"
  }
}

# Stretches of the channel that the abstract opens, as KEEPOUT_CHANNEL gives them: layer, then
# west and east edge in um. Each must lie within a free stretch found above.
set channel_open {}
foreach {layer low high} $::env(KEEPOUT_CHANNEL) {
  set low [expr {round($low * $units)}]
  set high [expr {round($high * $units)}]
  if {![dict exists $corridors $layer]} {
    error "the channel is closed on $layer"
  }
  lassign [dict get $corridors $layer] free_low free_high
  if {$low < $free_low || $high > $free_high || $high <= $low} {
    error "the channel on $layer is free at x [microns $free_low] to [microns $free_high] um only"
  }
  dict set channel_open $layer [list $low $high]
}

# openings of each layer: the keep-out on the implant layers and M1 to M5, for the monitor's own
# cell, and the settled stretches of the channel from below the die up to the keep-out
set implant_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "IMPLANT"} {
    lappend implant_layers [$layer getName]
  }
}
set openings {}
foreach layer [concat $implant_layers $monitor_layers] {
  dict lappend openings $layer $keepout
}
dict for {layer stretch} $channel_open {
  dict lappend openings $layer [list [lindex $stretch 0] [expr {[$die yMin] - $units}] [lindex $stretch 1] $keepout_bottom]
}

# A rectangle less the openings, cut into bands at the openings' edges, with equal bands joined.
proc subtract {rect holes} {
  lassign $rect x0 y0 x1 y1
  set edges [list $y0 $y1]
  foreach hole $holes {
    foreach y [list [lindex $hole 1] [lindex $hole 3]] {
      if {$y > $y0 && $y < $y1} {
        lappend edges $y
      }
    }
  }
  set edges [lsort -integer -unique $edges]
  set pieces {}
  set previous {}
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set low [lindex $edges [expr {$index - 1}]]
    set high [lindex $edges $index]
    set open {}
    foreach hole $holes {
      if {[lindex $hole 1] <= $low && [lindex $hole 3] >= $high} {
        lappend open [list [expr {max($x0, [lindex $hole 0])}] [expr {min($x1, [lindex $hole 2])}]]
      }
    }
    set spans {}
    set start $x0
    foreach span [lsort -integer -index 0 $open] {
      if {[lindex $span 0] > $start} {
        lappend spans [list $start [lindex $span 0]]
      }
      set start [expr {max($start, [lindex $span 1])}]
    }
    if {$start < $x1} {
      lappend spans [list $start $x1]
    }
    if {$spans eq [lindex $previous 0]} {
      set previous [list $spans [lindex $previous 1] $high]
    } else {
      if {$previous ne ""} {
        lappend pieces $previous
      }
      set previous [list $spans $low $high]
    }
  }
  lappend pieces $previous
  set rects {}
  foreach piece $pieces {
    lassign $piece spans low high
    foreach span $spans {
      lappend rects [list [lindex $span 0] $low [lindex $span 1] $high]
    }
  }
  return $rects
}

# The abstract's obstructions on those layers are rewritten, every other line is kept.
set path $::env(VIEWS)/$design.lef
set file [open $path]
set lines [split [read -nonewline $file] "\n"]
close $file
set output {}
set section ""
set current ""
set opened {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    set section ""
    set current ""
  } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> current]} {
  } elseif {$section eq "obs" && [dict exists $openings $current] &&
            [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    set rect [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
    foreach piece [subtract $rect [dict get $openings $current]] {
      lappend output [format "%sRECT  %s %s %s %s ;" $indent {*}[lmap value $piece {microns $value}]]
    }
    dict set opened $current 1
    continue
  }
  lappend output $line
}
foreach layer [dict keys $openings] {
  if {![dict exists $opened $layer]} {
    puts "Abstract: $layer has no obstruction to open"
  }
}
set file [open $path.partial w]
puts $file [join $output "\n"]
close $file
file rename -force $path.partial $path

puts "Abstract: keep-out open on [join [dict keys $opened]]"
dict for {layer stretch} $channel_open {
  puts "Abstract: channel open on $layer at x [microns [lindex $stretch 0]] to [microns [lindex $stretch 1]] um, up from the south edge"
}
