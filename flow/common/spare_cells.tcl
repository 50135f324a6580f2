set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
source $::env(FLOW_SCRIPTS)/common/spare_group.tcl

set pitch_um [expr {[env_var_exists_and_non_empty SPARE_PITCH] ? $::env(SPARE_PITCH) : 40.0}]
set pitch [expr {$pitch_um * $units}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# Group width. Cells that the padding rule covers keep one free site on each side, and two
# between two such cells, since the placer pads each of them.
set width 0
set layout {}
set previous_padding 0
foreach {role master_name} $spare_group {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name for the spare $role"
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  set padding [expr {$signals >= 5 || [string match SDF* $master_name]}]
  if {$width > 0} {
    incr width [expr {($padding + $previous_padding) * $site_width}]
  }
  lappend layout $role $master $width
  incr width [$master getWidth]
  set previous_padding $padding
}

# The tap step has cut the rows around the macros and their halos, and its end caps and taps
# stand, so groups must come after it: it leaves rows that hold placed cells whole.
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    incr taps
  }
}
if {$taps == 0} {
  error "no $::env(TAP_CELL_NAME) placed: the spare cells must follow the tap step"
}

# Placed cells, taps among them, keep groups off. Macros with their row halos, placement
# blockages and the core's sides keep them a micron further.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $units)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $units)}]
set margin [expr {round(1.0 * $units)}]
set obstacles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] $margin]
  } elseif {[$inst isPlaced]} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $margin]
}
lappend obstacles [list [$core xMin] [$core yMin] [$core xMin] [$core yMax] $margin] \
  [list [$core xMax] [$core yMin] [$core xMax] [$core yMax] $margin]

# The core is cut into bins no wider or taller than the pitch. Each bin takes the group that
# stands nearest its centre on a free stretch of some row whose middle lies in the bin. Rows
# within two of the core's top and bottom take none.
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / $pitch))}]
set bin_rows [expr {int(ceil(([$core yMax] - [$core yMin]) / $pitch))}]
set bin_width [expr {double([$core xMax] - [$core xMin]) / $columns}]
set bin_height [expr {double([$core yMax] - [$core yMin]) / $bin_rows}]
set best [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [$core yMin] + 2 * $row_height || [$box yMax] > [$core yMax] - 2 * $row_height} {
    continue
  }

  # free stretches of the row
  set free [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle left bottom right top gap
    if {$bottom >= [$box yMax] || $top <= [$box yMin]} {
      continue
    }
    set cut {}
    foreach stretch $free {
      lassign $stretch start end
      if {$right + $gap <= $start || $left - $gap >= $end} {
        lappend cut $stretch
        continue
      }
      if {$left - $gap > $start} {
        lappend cut [list $start [expr {$left - $gap}]]
      }
      if {$right + $gap < $end} {
        lappend cut [list [expr {$right + $gap}] $end]
      }
    }
    set free $cut
  }

  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set bin_row [expr {int(($middle - [$core yMin]) / $bin_height)}]
  set bin_middle [expr {[$core yMin] + ($bin_row + 0.5) * $bin_height}]
  set origin [$box xMin]
  foreach stretch $free {
    lassign $stretch low high
    set first [expr {$origin + (($low - $origin + $site_width - 1) / $site_width) * $site_width}]
    set last [expr {$origin + (($high - $width - $origin) / $site_width) * $site_width}]
    if {$last < $first} {
      continue
    }
    for {set column 0} {$column < $columns} {incr column} {
      set bin_centre [expr {[$core xMin] + ($column + 0.5) * $bin_width}]
      set x [expr {$origin + round(($bin_centre - $width / 2.0 - $origin) / $site_width) * $site_width}]
      set x [expr {min(max($x, $first), $last)}]
      set centre [expr {$x + $width / 2.0}]
      if {int(($centre - [$core xMin]) / $bin_width) != $column} {
        continue
      }
      set distance [expr {hypot($centre - $bin_centre, $middle - $bin_middle)}]
      if {![dict exists $best $bin_row,$column] || $distance < [lindex [dict get $best $bin_row,$column] 0]} {
        dict set best $bin_row,$column [list $distance $bin_row $column $x $row $centre $middle]
      }
    }
  }
}

# Groups that came to lie within half a pitch of a group nearer its own bin centre are dropped,
# as where a narrow channel runs along the edge of two bins.
set groups {}
foreach candidate [lsort -real -index 0 [dict values $best]] {
  lassign $candidate distance bin_row column x row centre middle
  set crowded 0
  foreach group $groups {
    if {hypot($centre - [lindex $group 5], $middle - [lindex $group 6]) < $pitch / 2} {
      set crowded 1
      break
    }
  }
  if {!$crowded} {
    lappend groups $candidate
  }
}

# cells, fixed in place, and their pins
set clock [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_tie [$block findNet scan_input_tie]
if {$scan_tie eq "NULL"} {
  error "no scan_input_tie net: the scan swap must run before the spare cells"
}
$scan_tie setDoNotTouch 0
set cells 0
foreach group [lsort -integer -index 2 [lsort -integer -index 1 $groups]] {
  lassign $group distance bin_row column x row
  set prefix spare_${bin_row}_${column}
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  foreach {role master offset} $layout {
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x + $offset}] [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      set iterm [$inst findITerm $pin]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$role eq "tie"} {
          $iterm connect $tie_net
        }
      } elseif {$pin eq "CLK"} {
        $iterm connect $clock
      } elseif {$pin eq "SE"} {
        $iterm connect $scan_enable
      } elseif {$pin eq "SI"} {
        $iterm connect $scan_tie
      } else {
        $iterm connect $tie_net
      }
    }

    # The tree builder stops on a flop under dont_touch, so only the gates, ties and tie nets
    # are kept from repair and buffer removal.
    if {![string match flop* $role]} {
      $inst setDoNotTouch 1
    }
    incr cells
  }
  $tie_net setDoNotTouch 1
}
$scan_tie setDoNotTouch 1

set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]] && ![string match spare_* [$inst getName]]} {
    incr logic
  }
}
set spares [expr {$cells - [llength $groups]}]
puts [format "Placed %d spare groups in %d of %d bins at a pitch of %.1f um: %d cells, %d of them ties, %.2f%% of %d other cells without taps and ties." \
  [llength $groups] [dict size $best] [expr {$columns * $bin_rows}] $pitch_um $cells [llength $groups] \
  [expr {100.0 * $spares / $logic}] $logic]
