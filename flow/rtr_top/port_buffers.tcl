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
set added 0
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
  # A port that reaches its logic without a buffer of its own, which timing-driven placement
  # leaves on a few, gets one.
  set iterms [$net getITerms]
  set buffer ""
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $iterms 0] getInst]
    $buffer swapMaster $port_buffer
  } else {
    # The port keeps its net and name. Its logic moves to a new net behind the buffer, since a
    # port on a net of another name reads as a second driver of the port's name.
    set name "port_buffer_[incr added]"
    set buffer [odb::dbInst_create $block $port_buffer $name]
    set logic_net [odb::dbNet_create $block ${name}_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $logic_net
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $logic_net
    } else {
      [$buffer findITerm A] connect $logic_net
      [$buffer findITerm Y] connect $net
    }
  }
  $buffer setLocation [expr {$x - [$port_buffer getWidth] / 2}] $target
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  incr moved
}
puts "port buffers below their pins: $moved, $added of them added"
if {$added} {
  global_connect
}
