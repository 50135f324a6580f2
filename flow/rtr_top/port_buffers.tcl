set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set die [$block getDieArea]

# The buffer of a north or south port whose pin stands over a tile goes to the spine's edge
# right below the pin. Left to the placer, it landed at the top of the nearest channel, and the
# router then ran the port's wire down to the spine and back up the channel (about 300 um).
# Buffer and port net are held from repair, which otherwise put a new buffer by the pin again.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles [$inst getBBox]
  }
}

set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set target ""
  foreach tile $tiles {
    if {$x < [$tile xMin] || $x > [$tile xMax]} {
      continue
    }
    if {[$box yMax] == [$die yMax] && [$tile yMax] == [$die yMax]} {
      set target [expr {[$tile yMin] - 2 * $row_height}]
    } elseif {[$box yMin] == [$die yMin] && [$tile yMin] == [$die yMin]} {
      set target [expr {[$tile yMax] + $row_height}]
    }
  }
  if {$target eq ""} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  $buffer swapMaster $port_buffer
  $buffer setLocation [expr {$x - [$port_buffer getWidth] / 2}] $target
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  incr moved
}
puts "port buffers moved below their pins: $moved"
