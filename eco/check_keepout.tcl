read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT)

set db [ord::get_db]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set master [$db findMaster $::env(DESIGN_NAME)]
if {$master eq "NULL"} {
  error "no macro $::env(DESIGN_NAME) in $::env(ABSTRACT)"
}
set failed 0

proc rule {name pass detail} {
  global failed
  puts [format "%s %-20s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
  if {!$pass} {
    incr failed
  }
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc microns {value} {
  format %.3f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# The SoC as the integrator builds it: the block at its origin in R0, and a probe of the
# keep-out's size obstructing M1 to M5 and placement where the monitor goes.
set chip [odb::dbChip_create $db $tech]
set soc [odb::dbBlock_create $chip soc]
set inst [odb::dbInst_create $soc $master u_block]
$inst setOrient R0
$inst setLocation 0 0
$inst setPlacementStatus FIRM
set outline [$inst getBBox]
set outline [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]

lassign [lmap value $::env(KEEPOUT) {dbu $value}] keepout_left keepout_bottom keepout_right keepout_top
set keepout [list $keepout_left $keepout_bottom $keepout_right $keepout_top]
set probe_layers {M1 M2 M3 M4 M5}
foreach layer $probe_layers {
  odb::dbObstruction_create $soc [$tech findLayer $layer] {*}$keepout
}
odb::dbBlockage_create $soc {*}$keepout

# openings that the abstract must show: the probe on M1 to M5, each stretch of the channel from
# the south edge up to the keep-out
set openings {}
foreach obstruction [$soc getObstructions] {
  set box [$obstruction getBBox]
  dict lappend openings [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach {layer low high} $::env(KEEPOUT_CHANNEL) {
  dict lappend openings $layer [list [dbu $low] [expr {[lindex $outline 1] - $units}] [dbu $high] $keepout_bottom]
}

# the block's shapes on each layer, obstructions and pins, in the SoC's coordinates (R0)
lassign [$inst getOrigin] origin_x origin_y
set shapes {}
proc place_box {box} {
  global origin_x origin_y
  list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]
}
foreach box [$master getObstructions] {
  dict lappend shapes [[$box getTechLayer] getName] [list obstruction {*}[place_box $box]]
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        dict lappend shapes [[$box getTechLayer] getName] [list "pin [$mterm getName]" {*}[place_box $box]]
      }
    }
  }
}

proc overlap {a b} {
  set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  expr {$width > 0 && $height > 0 ? double($width) * $height : 0}
}

# area of a union of rectangles, on the grid of their own edges
proc union_area {rects} {
  set xs {}
  set ys {}
  foreach rect $rects {
    lappend xs [lindex $rect 0] [lindex $rect 2]
    lappend ys [lindex $rect 1] [lindex $rect 3]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set cell [list [lindex $xs [expr {$i - 1}]] [lindex $ys [expr {$j - 1}]] [lindex $xs $i] [lindex $ys $j]]
      foreach rect $rects {
        if {[overlap $cell $rect] > 0} {
          set area [expr {$area + [overlap $cell $cell]}]
          break
        }
      }
    }
  }
  return $area
}

# Each opening must be free of the block's shapes, and the rest of the outline must stay covered
# on that layer, so that the abstract opens nothing more.
set square [expr {double($units) * $units}]
foreach layer $probe_layers {
  set crossing {}
  set covered {}
  set layer_shapes [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}]
  foreach shape $layer_shapes {
    set rect [lrange $shape 1 4]
    foreach opening [dict get $openings $layer] {
      if {[overlap $rect $opening] > 0} {
        lappend crossing "[lindex $shape 0] [join [lmap value $rect {microns $value}]]"
      }
    }
    if {[lindex $shape 0] eq "obstruction"} {
      lappend covered [list [expr {max([lindex $rect 0], [lindex $outline 0])}] [expr {max([lindex $rect 1], [lindex $outline 1])}] \
        [expr {min([lindex $rect 2], [lindex $outline 2])}] [expr {min([lindex $rect 3], [lindex $outline 3])}]]
    }
  }
  set open_area 0.0
  foreach opening [dict get $openings $layer] {
    set open_area [expr {$open_area + [overlap $opening $outline]}]
  }
  set expected [expr {([overlap $outline $outline] - $open_area) / $square}]
  set measured [expr {[union_area $covered] / $square}]
  rule "open $layer" [expr {[llength $crossing] == 0}] \
    "[llength [dict get $openings $layer]] openings, [llength $crossing] crossings by block shapes [lrange $crossing 0 2]"
  rule "covered $layer" [expr {abs($measured - $expected) < 0.001}] \
    [format "outline less openings %.3f um2, obstructed %.3f um2" $expected $measured]
}

# The monitor brings its own implants, so the keep-out must be free of the block's too.
set implants {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "IMPLANT" || ![dict exists $shapes [$layer getName]]} {
    continue
  }
  foreach shape [dict get $shapes [$layer getName]] {
    if {[overlap [lrange $shape 1 4] $keepout] > 0} {
      lappend implants [$layer getName]
    }
  }
}
rule "placement" [expr {[llength $implants] == 0}] "implant layers over the keep-out: [lsort -unique $implants]"

if {$failed} {
  error "$failed keep-out rules failed on $::env(ABSTRACT)"
}
