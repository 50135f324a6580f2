set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# scan flops by center
set all_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend all_flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}

proc pin_center {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Port buffers start two rows inside the core edge nearest their pin, and legalization moves
# them to a free site.
proc row_near {y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  expr {min(max($y, [$core yMin] + 2 * $row_height), [$core yMax] - 2 * $row_height)}
}

# The scan flops that a clock port reaches through buffers, inverters and clock gates.
proc clock_flops {port} {
  set found [dict create]
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        dict set found $inst 1
      } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# the clock gate that drives a flop's clock pin, or the clock net's driver for an ungated flop
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# Chains by clock domain, as pairs of a clock port and its scan chains. Without a list, every
# scan flop goes into one chain for each scan input port.
set groups {}
if {[env_var_exists_and_non_empty SCAN_CHAIN_CLOCKS]} {
  foreach {port chains} $::env(SCAN_CHAIN_CLOCKS) {
    set reached [clock_flops $port]
    lappend groups $chains [lmap flop $all_flops {expr {[dict exists $reached [lindex $flop 2]] ? $flop : [continue]}}]
  }
} else {
  set chains {}
  while {[$block findBTerm "scan_in\[[llength $chains]\]"] ne "NULL"} {
    lappend chains [llength $chains]
  }
  lappend groups $chains $all_flops
}

# the tie that held every scan input low until now
set tie_net [$block findNet scan_input_tie]
$tie_net setDoNotTouch 0
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]

foreach {chains flops} $groups {
  if {[llength $chains] == 0 || [llength $flops] < 2 * [llength $chains]} {
    error "[llength $flops] scan flops for [llength $chains] scan inputs"
  }

  # Each link of a chain goes from QN to SI and so inverts. Chains get an even number of flops,
  # so that a chain passes its input to its output unchanged. Where the total is odd, the one odd
  # chain ends in an inverter.
  set total [llength $flops]
  set base [expr {2 * ($total / (2 * [llength $chains]))}]
  set extra [expr {$total - $base * [llength $chains]}]
  set sizes {}
  foreach chain $chains {
    set size [expr {$base + min(2, $extra)}]
    set extra [expr {$extra - min(2, $extra)}]
    lappend sizes $size
  }

  # vertical strips of the core, west to east, go to the chains in the order of their pins
  set order {}
  foreach chain $chains {
    lassign [pin_center "scan_in\[$chain\]"] in_x
    lassign [pin_center "scan_out\[$chain\]"] out_x
    lappend order [list $chain [expr {($in_x + $out_x) / 2.0}]]
  }
  set order [lsort -real -index 1 $order]
  set flops [lsort -integer -index 0 $flops]

  # Within its strip a chain runs down the half nearer its input and back up the other, in bands
  # whose height gives the shortest wire for the strip's flop density. Each band is entered from
  # the end nearer the last flop.
  set start 0
  foreach entry $order size $sizes {
    set chain [lindex $entry 0]
    set strip [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size

    set left [lindex $strip 0 0]
    set right [lindex $strip end 0]
    set ys [lsort -integer [lmap flop $strip {lindex $flop 1}]]
    set area [expr {max(1.0, double($right - $left) * ([lindex $ys end] - [lindex $ys 0]))}]
    set band [expr {max(1, round(sqrt(3.0 * $area / $size) / $row_height)) * $row_height}]

    set west [lrange $strip 0 [expr {$size / 2 - 1}]]
    set east [lrange $strip [expr {$size / 2}] end]
    lassign [pin_center "scan_in\[$chain\]"] position
    if {abs($position - $left) <= abs($position - $right)} {
      set halves [list $west down $east up]
    } else {
      set halves [list $east down $west up]
    }

    set path {}
    foreach {half direction} $halves {
      set bands [dict create]
      foreach flop $half {
        dict lappend bands [expr {[lindex $flop 1] / $band}] $flop
      }
      set keys [lsort -integer [dict keys $bands]]
      if {$direction eq "down"} {
        set keys [lreverse $keys]
      }
      foreach key $keys {
        set row [lsort -integer -index 0 [dict get $bands $key]]
        if {abs([lindex $row 0 0] - $position) > abs([lindex $row end 0] - $position)} {
          set row [lreverse $row]
        }
        lappend path {*}$row
        set position [lindex $row end 0]
      }
    }

    # Where flops behind different clock gates follow each other, their clock paths part above
    # the gates, and the derated clock paths make the link a hold miss. With SCAN_GROUP_BY_GATE
    # set, each gate's flops follow each other in the order of the path, and the gates take the
    # places of their flops' median along it.
    if {[env_var_exists_and_non_empty SCAN_GROUP_BY_GATE] && $::env(SCAN_GROUP_BY_GATE)} {
      set members [dict create]
      set index 0
      foreach flop $path {
        dict lappend members [clock_gate [lindex $flop 2]] [list $index $flop]
        incr index
      }
      set keyed {}
      dict for {gate entries} $members {
        set median [lindex $entries [expr {[llength $entries] / 2}] 0]
        foreach entry $entries {
          lappend keyed [list $median {*}$entry]
        }
      }
      set path [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    }

    # scan_in buffer, links from QN to SI, and the output driver on the port
    lassign [pin_center "scan_in\[$chain\]"] x y
    set in_buffer [odb::dbInst_create $block $buffer_master scan_input_buffer_$chain]
    $in_buffer setLocation $x [row_near $y]
    $in_buffer setPlacementStatus PLACED
    [$in_buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set link [odb::dbNet_create $block scan_input_$chain]
    [$in_buffer findITerm Y] connect $link

    set length 0
    set previous ""
    foreach flop $path {
      set inst [lindex $flop 2]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $link
      if {$previous ne ""} {
        incr length [expr {abs([lindex $flop 0] - [lindex $previous 0]) + abs([lindex $flop 1] - [lindex $previous 1])}]
      }
      set qn [$inst findITerm QN]
      set link [$qn getNet]
      if {$link eq "NULL"} {
        set link [odb::dbNet_create $block scan_link_[$inst getId]]
        $qn connect $link
      }
      set previous $flop
    }

    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {$size % 2} {
      set out_driver [odb::dbInst_create $block $inverter_master scan_output_driver_$chain]
    } else {
      set out_driver [odb::dbInst_create $block $buffer_master scan_output_driver_$chain]
    }
    lassign [pin_center "scan_out\[$chain\]"] x y
    $out_driver setLocation $x [row_near $y]
    $out_driver setPlacementStatus PLACED
    [$out_driver findITerm A] connect $link
    [$out_driver findITerm Y] connect $out_net

    puts [format "Stitched scan chain %d: %d flops, %.0f um between flops, from %s to %s." $chain $size \
      [expr {double($length) / $units}] [[lindex $path 0 2] getName] [[lindex $path end 2] getName]]
  }
}

if {[llength [$tie_net getITerms]] != 1} {
  error "[expr {[llength [$tie_net getITerms]] - 1}] scan inputs left on the tie"
}
odb::dbInst_destroy [$block findInst scan_input_tie]
odb::dbNet_destroy $tie_net

# supplies of the new buffers
global_connect
