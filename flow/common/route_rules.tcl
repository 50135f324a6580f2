source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set results {}

proc rule {name count detail} {
  global results
  lappend results [format "%s %-16s %6d  %s" [expr {$count == 0 ? "PASS" : "FAIL"}] $name $count $detail]
}

source $::env(FLOW_SCRIPTS)/common/clock_trunks.tcl

# reserved tracks: the places at the layer's pitch that the track grid skips
set reserved_layer [expr {[env_var_exists_and_non_empty RESERVED_TRACK_LAYER] ? $::env(RESERVED_TRACK_LAYER) : "M6"}]
set layer [$tech findLayer $reserved_layer]
set grid [$block findTrackGrid $layer]
set routing [expr {[$layer getDirection] eq "HORIZONTAL" ? "Y" : "X"}]
set kept {}
set origins {}
for {set index 0} {$index < [$grid getNumGridPatterns$routing]} {incr index} {
  lassign [$grid getGridPattern$routing $index] origin count step
  lappend origins $origin
  for {set track 0} {$track < $count} {incr track} {
    dict set kept [expr {$origin + $track * $step}] 1
  }
}
set origins [lsort -integer $origins]
set pitch [expr {[lindex $origins 1] - [lindex $origins 0]}]
set die [$block getDieArea]
set extent [expr {$routing eq "Y" ? [$die yMax] : [$die xMax]}]
set reserved {}
for {set position [lindex $origins 0]} {$position < $extent} {incr position $pitch} {
  if {![dict exists $kept $position]} {
    lappend reserved $position
  }
}
set half_width [expr {[$layer getWidth] / 2}]

set trunks [clock_trunks $block]

# A hardened block's M6 obstructions leave free only the tracks that it keeps for routes over
# it. Each block gets its outline and its M6 obstructions as sorted intervals across the
# routing direction, in the parent's coordinates.
set block_obstructions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "[$inst getName] stands in $orient"
  }
  set intervals {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[[$obstruction getTechLayer] getName] ne "M6"} {
      continue
    }
    if {$routing eq "Y"} {
      if {$orient in {MX R180}} {
        lappend intervals [list [expr {[$outline yMax] - [$obstruction yMax]}] [expr {[$outline yMax] - [$obstruction yMin]}]]
      } else {
        lappend intervals [list [expr {[$outline yMin] + [$obstruction yMin]}] [expr {[$outline yMin] + [$obstruction yMax]}]]
      }
    } else {
      if {$orient in {MY R180}} {
        lappend intervals [list [expr {[$outline xMax] - [$obstruction xMax]}] [expr {[$outline xMax] - [$obstruction xMin]}]]
      } else {
        lappend intervals [list [expr {[$outline xMin] + [$obstruction xMin]}] [expr {[$outline xMin] + [$obstruction xMax]}]]
      }
    }
  }
  if {[llength $intervals]} {
    lappend block_obstructions [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax] \
      [lsort -integer -index 0 $intervals]]
  }
}

# Whether an M6 shape over a block crosses one of its obstructions.
proc off_block_tracks {x_low y_low x_high y_high} {
  global block_obstructions routing
  foreach entry $block_obstructions {
    lassign $entry left bottom right top intervals
    if {$x_high <= $left || $x_low >= $right || $y_high <= $bottom || $y_low >= $top} {
      continue
    }
    set low [expr {$routing eq "Y" ? $y_low : $x_low}]
    set high [expr {$routing eq "Y" ? $y_high : $x_high}]
    set index [lsearch -integer -bisect -index 0 $intervals $high]
    for {} {$index >= 0} {incr index -1} {
      lassign [lindex $intervals $index] start end
      if {$end > $low && $start < $high} {
        return 1
      }
      if {$end <= $low} {
        break
      }
    }
  }
  return 0
}

# Wires and vias of signal and clock nets on a reserved track, and trunk wire below the clock
# layers that is more than pin access. A trunk reaches its buffers' M1 pins through via stacks
# with short jogs, which must stay within a micron of the pin.
regexp {\d+} $::env(MIN_CLK_ROUTING_LAYER) lowest_clock_layer
set reach [expr {round(1.0 * $units)}]
set on_reserved 0
set reserved_nets {}
set over_blocks 0
set over_block_nets {}
set low_trunks {}
set low_length 0
set access_length 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach shape [net_shapes $net] {
    lassign $shape layer_name x_low y_low x_high y_high kind
    if {$layer_name eq "M6" && [llength $block_obstructions] && [off_block_tracks $x_low $y_low $x_high $y_high]} {
      incr over_blocks
      dict set over_block_nets [$net getName] 1
    }
    if {$layer_name eq $reserved_layer} {
      foreach center $reserved {
        if {$routing eq "Y" ? ($y_low < $center + $half_width && $y_high > $center - $half_width) :
                              ($x_low < $center + $half_width && $x_high > $center - $half_width)} {
          incr on_reserved
          dict set reserved_nets [$net getName] 1
        }
      }
    }
  }
}
set is_trunk {}
foreach net $trunks {
  dict set is_trunk $net 1
}
foreach net [$block getNets] {
  if {![dict exists $is_trunk $net]} {
    continue
  }
  foreach piece [low_trunk_wire $net $lowest_clock_layer $reach] {
    lassign $piece near
    if {$near} {
      incr access_length [lindex $piece 5]
    } else {
      incr low_length [lindex $piece 5]
      dict set low_trunks [$net getName] 1
    }
  }
}

# supply wires on a reserved track
set supply_on_reserved 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $reserved_layer} {
        continue
      }
      foreach center $reserved {
        if {$routing eq "Y" ? ([$box yMin] < $center + $half_width && [$box yMax] > $center - $half_width) :
                              ([$box xMin] < $center + $half_width && [$box xMax] > $center - $half_width)} {
          incr supply_on_reserved
        }
      }
    }
  }
}

rule reserved_tracks [expr {$on_reserved + $supply_on_reserved + ([llength $reserved] == 0)}] \
  "[llength $reserved] reserved $reserved_layer tracks; $on_reserved signal and clock shapes on them ([dict size $reserved_nets] nets, [lrange [dict keys $reserved_nets] 0 2]), $supply_on_reserved supply shapes"
if {[llength $block_obstructions]} {
  rule block_tracks $over_blocks \
    "M6 shapes over the [llength $block_obstructions] blocks off their reserved tracks ([dict size $over_block_nets] nets, [lrange [dict keys $over_block_nets] 0 2])"
}
rule clock_layers [dict size $low_trunks] \
  [format "of %d clock nets above the leaf buffers run %.2f um on M1 to M%d away from pins %s; pin access %.2f um" \
    [llength $trunks] [expr {$low_length / $units}] [expr {$lowest_clock_layer - 1}] [lrange [dict keys $low_trunks] 0 2] \
    [expr {$access_length / $units}]]

# one free site beside scan flops and cells of five or more signal pins, fill aside
source $::env(FLOW_SCRIPTS)/common/padding_rule.tcl
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend cells $inst
  }
}
lassign [padding_crowding $cells] padded crowded
rule padding [llength $crowded] "of $padded padded cells lack a free site beside them [lrange $crowded 0 2]"

set rules [open $::env(RULES) w]
puts $rules [join $results "\n"]
close $rules
puts [join $results "\n"]
if {[llength [lsearch -all $results FAIL*]]} {
  error "manufacturability rules fail on the routed $::env(DESIGN_NAME)"
}
