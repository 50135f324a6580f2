foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $units}]
set die_height [expr {[$die dy] / $units}]
set level $::env(DESIGN_NAME)
set failed 0

proc rule {name pass detail} {
  global failed
  if {$pass} {
    puts [format "PASS %-28s %s" $name $detail]
  } else {
    puts [format "FAIL %-28s %s" $name $detail]
    incr failed
  }
}

proc microns {value} {
  format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# instances by kind
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] && ![string match TAPCELL* [$master getName]]} {
    lappend cells $inst
  }
}

# routing layers and reserved tracks
if {[string match rtr_tile* $level]} {
  set top_layer M6
  set reserved_layer M6
  set reserved_period 5
} else {
  set top_layer M7
  set reserved_layer M7
  set reserved_period 4
}
rule routing_layers [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), $top_layer expected at the top"
set layer [$tech findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
set routing [expr {[$layer getDirection] eq "HORIZONTAL" ? "Y" : "X"}]
set patterns [$grid getNumGridPatterns$routing]
set obstructed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} {
    incr obstructed
  }
}
rule reserved_tracks [expr {$patterns == $reserved_period - 1 && $obstructed > 0}] \
  "$reserved_layer grid has $patterns of $reserved_period tracks a period, $obstructed tracks obstructed"

# scan flops swapped, each with its enable from scan_en
set plain 0
set scan 0
set enabled 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match DFFHQN* $name]} {
    incr plain
  } elseif {[string match SDFH* $name]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    set inversions 0
    while {$net ne "NULL" && $net ne $scan_enable} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName] -> kind]} {
        set net NULL
      } else {
        incr inversions [expr {$kind eq "INV"}]
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
    if {$net ne "NULL" && $inversions % 2 == 0} {
      incr enabled
    }
  }
}
rule scan_flops [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops left"
rule scan_enable [expr {$enabled == $scan}] "$enabled of $scan scan enables follow scan_en through buffers"

# one site of padding beside scan flops and cells with five or more signal pins
source $::env(FLOW_SCRIPTS)/common/padding_rule.tcl
lassign [padding_crowding $cells] padded crowded
rule padding [expr {[llength $crowded] == 0}] \
  "[llength $crowded] of $padded padded cells lack a free site beside them [lrange $crowded 0 2]"

# pins: side and layer of every signal port
proc edge_of {bpin} {
  set box [lindex [$bpin getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

if {[string match rtr_tile* $level]} {
  # six memories in columns, pins facing standard-cell columns
  rule macro_count [expr {[llength $macros] == 6}] "[llength $macros] macros"
  set center [expr {([$die xMin] + [$die xMax]) / 2}]
  set facing 0
  set placed 0
  foreach inst $macros {
    set box [$inst getBBox]
    set west [expr {([$box xMin] + [$box xMax]) / 2 < $center}]
    set orient [$inst getOrient]
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
        [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} {
      incr placed
    }
    # the pins face the middle, and nothing but cells stands within 10 um of the pin edge
    if {($west && $orient ne "MY") || (!$west && $orient ne "R0")} {
      continue
    }
    set pin_edge [expr {$west ? [$box xMax] : [$box xMin]}]
    set clear 1
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      if {$west && [$other_box xMin] >= $pin_edge && [$other_box xMin] - $pin_edge < 10 * $units} {
        set clear 0
      }
      if {!$west && [$other_box xMax] <= $pin_edge && $pin_edge - [$other_box xMax] < 10 * $units} {
        set clear 0
      }
    }
    incr facing $clear
  }
  rule macro_position [expr {$placed == [llength $macros]}] "$placed of [llength $macros] macros fixed inside the core"
  rule macro_orientation [expr {$facing == [llength $macros]}] \
    "$facing of [llength $macros] macros face a standard-cell column of 10 um or more"
  set banks_apart 1
  foreach master {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    set sides {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $master} {
        set box [$inst getBBox]
        lappend sides [expr {([$box xMin] + [$box xMax]) / 2 < $center ? "west" : "east"}]
      }
    }
    if {[lsort $sides] ne {east west}} {
      set banks_apart 0
    }
  }
  rule halves $banks_apart "each memory type has one macro in each half"
  rule height [expr {$die_height >= 90.0}] "die height [format %.3f $die_height] um, at least 90"

  # utilization of the free core: core less the macros and their row halos
  set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $units)}]
  set free [expr {double([$core dx]) * [$core dy]}]
  foreach inst $macros {
    set box [$inst getBBox]
    set free [expr {$free - double([$box dx] + 2 * $halo) * ([$box dy] + 2 * $halo)}]
  }
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $area / $free}]
  rule utilization [expr {$utilization >= 48.0 && $utilization <= 56.0}] \
    [format "%.1f%% of the free core (%.0f of %.0f um2), 52%% planned" $utilization \
      [expr {$area / $units / $units}] [expr {$free / $units / $units}]]

  # signal pins on M5 along the spine edge, over standard-cell columns only
  set stray {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [lindex [$bpin getBoxes] 0]
      set over_macro 0
      foreach inst $macros {
        set macro_box [$inst getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$middle > [$macro_box xMin] - $halo && $middle < [$macro_box xMax] + $halo} {
          set over_macro 1
        }
      }
      if {[edge_of $bpin] ne "north" || [[$box getTechLayer] getName] ne "M5" || $over_macro} {
        lappend stray [$bterm getName]
      }
    }
  }
  rule pin_sides [expr {[llength $stray] == 0}] "[llength $stray] pins off the spine edge or over a macro [lrange $stray 0 3]"
} else {
  # eight tiles in two rows facing the spine
  rule macro_count [expr {[llength $macros] == 8}] "[llength $macros] tiles"
  set rows [dict create]
  set rows_right 0
  foreach inst $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[$box yMin] == [$die yMin] && $orient eq "R0"} {
      dict lappend rows lower $inst
      incr rows_right
    } elseif {[$box yMax] == [$die yMax] && $orient eq "MX"} {
      dict lappend rows upper $inst
      incr rows_right
    }
  }
  rule macro_orientation [expr {$rows_right == 8 && [llength [dict get $rows lower]] == 4}] \
    "$rows_right of 8 tiles on a die edge, R0 below and MX above"
  set widest 0
  set tile_height 0
  foreach row {lower upper} {
    set boxes [lsort -integer -index 0 [lmap inst [dict get $rows $row] {
      set box [$inst getBBox]
      list [$box xMin] [$box xMax] [$box dy]
    }]]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
      set gap [expr {[lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 1]}]
      set widest [expr {max($widest, $gap)}]
    }
    set tile_height [lindex $boxes 0 2]
  }
  rule channels [expr {$widest <= 12 * $units && $widest >= 0}] "widest channel [microns $widest] um, at most 12"
  set spine [expr {[$die dy] - 2 * $tile_height}]
  rule spine [expr {$spine >= 64 * $units}] "spine [microns $spine] um, at least 64"
  set ratio [expr {double([$die dx]) / [$die dy]}]
  rule outline [expr {$ratio >= 1.8 && $ratio <= 2.2}] [format "%.3f:1, about 2:1" $ratio]

  # keep-out: a placement blockage of 30 x 30 um over channel 1 in the lower half of the spine,
  # also obstructing M1 to M5, clear of tile pins and of cells
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box dx] == 30 * $units && [$box dy] == 30 * $units} {
      set keepout $box
    }
  }
  if {$keepout eq ""} {
    rule keepout 0 "no 30 x 30 um placement blockage"
  } else {
    set lower [lsort -integer -index 0 [lmap inst [dict get $rows lower] {
      set box [$inst getBBox]
      list [$box xMin] [$box xMax]
    }]]
    set channel_middle [expr {([lindex $lower 0 1] + [lindex $lower 1 0]) / 2}]
    set in_lower_half [expr {[$keepout yMax] <= ([$die yMin] + [$die yMax]) / 2 && [$keepout yMin] >= $tile_height}]
    set over_channel [expr {[$keepout xMin] < $channel_middle && [$keepout xMax] > $channel_middle}]
    set layers {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= [$keepout xMin] && [$box xMax] >= [$keepout xMax] &&
          [$box yMin] <= [$keepout yMin] && [$box yMax] >= [$keepout yMax]} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set obstructed [expr {[llength [lsort -unique [lsearch -all -inline -regexp $layers {^M[1-5]$}]]] == 5}]
    set intruders 0
    foreach inst $cells {
      set box [$inst getBBox]
      if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
        incr intruders
      }
    }
    set nearest 1e12
    foreach inst $macros {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set box [$iterm getBBox]
        set dx [expr {max(0, max([$keepout xMin] - [$box xMax], [$box xMin] - [$keepout xMax]))}]
        set dy [expr {max(0, max([$keepout yMin] - [$box yMax], [$box yMin] - [$keepout yMax]))}]
        set nearest [expr {min($nearest, hypot($dx, $dy))}]
      }
    }
    rule keepout [expr {$in_lower_half && $over_channel && $obstructed && $intruders == 0 && $nearest >= 5 * $units}] \
      "lower half of the spine $in_lower_half, over channel 1 $over_channel, M1 to M5 obstructed $obstructed, $intruders cells inside, nearest tile pin [microns $nearest] um"
  }

  # top pins by interface and side
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set stray {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch -glob $name {
      hdr_in_* - crd_* { set side west }
      hdr_out_* - fc_* { set side east }
      axil_* - core_clk - ctl_clk - core_rst_n - ctl_rst_n { set side north }
      scan_* { set side south }
      default { set side none }
    }
    foreach bpin [$bterm getBPins] {
      set box [lindex [$bpin getBoxes] 0]
      set ok [expr {[edge_of $bpin] eq $side}]
      if {$side in {north south} && abs(([$box xMin] + [$box xMax]) / 2 - $middle) > 0.1 * [$die dx]} {
        set ok 0
      }
      if {!$ok} {
        lappend stray $name
      }
    }
  }
  rule pin_sides [expr {[llength $stray] == 0}] "[llength $stray] pins off their side [lrange $stray 0 3]"
}

if {$failed} {
  error "$failed floorplan rules failed for $level"
}
puts "All floorplan rules hold for $level."
