source $::env(FLOW_SCRIPTS)/common/tracks.tcl

# every fifth M6 track stays free for the top
reserve_tracks M6 5

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $units}]
set core_right [expr {[$core xMax] / $units}]
set core_bottom [expr {[$core yMin] / $units}]
set site_width 0.054
set row_height 0.27

proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  list [expr {[$master getWidth] / $units}] [expr {[$master getHeight] / $units}]
}

proc snap {value origin pitch} {
  expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

lassign [macros_of fakeram_256x128] bank_west bank_east
lassign [macros_of fakeram_256x64] attribute_west attribute_east
lassign [macros_of fakeregfile_128x64] table_west table_east
lassign [master_size fakeram_256x128] bank_width bank_height
lassign [master_size fakeram_256x64] attribute_width attribute_height
lassign [master_size fakeregfile_128x64] table_width table_height
set core_top [expr {[$core yMax] / $units}]

# Macro pins sit on the left edge in R0, so the western macros are mirrored (MY) to face east.
# Bank 0, its attribute words and the link table serve the western half, bank 1, its attribute
# words and the tail table the eastern half. The banks stand at the core edges with their
# attribute macros in the same column where the core is tall enough, else above the register
# file of the inner column. A standard-cell channel on the pin side of each outer column takes
# the data path to the banks and their hold buffers, and the spine edge stays free of macros.
set channel 16.2
set gap 2.16
set stacked [expr {$core_top - $core_bottom >= $bank_height + $gap + $attribute_height}]
if {[info exists ::env(TILE_MACROS_STACKED)]} {
  set stacked $::env(TILE_MACROS_STACKED)
}
set inner_west [snap [expr {$core_left + $bank_width + $channel}] $core_left $site_width]
set inner_east [snap [expr {$core_right - $bank_width - $channel - $table_width}] $core_left $site_width]
set bank_east_left [snap [expr {$core_right - $bank_width}] $core_left $site_width]

if {$stacked} {
  set bank_bottom [snap [expr {$core_bottom + $attribute_height + $gap}] $core_bottom $row_height]
  place_macro -macro_name $attribute_west -location [list $core_left $core_bottom] -orientation MY
  place_macro -macro_name $bank_west -location [list $core_left $bank_bottom] -orientation MY
  place_macro -macro_name $attribute_east -location [list $bank_east_left $core_bottom] -orientation R0
  place_macro -macro_name $bank_east -location [list $bank_east_left $bank_bottom] -orientation R0
} else {
  set inner_east [snap [expr {$core_right - $bank_width - $channel - $attribute_width}] $core_left $site_width]
  set attribute_bottom [snap [expr {$core_bottom + $table_height + $gap}] $core_bottom $row_height]
  place_macro -macro_name $bank_west -location [list $core_left $core_bottom] -orientation MY
  place_macro -macro_name $bank_east -location [list $bank_east_left $core_bottom] -orientation R0
  place_macro -macro_name $attribute_west -location [list $inner_west $attribute_bottom] -orientation MY
  place_macro -macro_name $attribute_east -location [list $inner_east $attribute_bottom] -orientation R0
  set inner_west [snap [expr {$inner_west + $attribute_width - $table_width}] $core_left $site_width]
}
place_macro -macro_name $table_west -location [list $inner_west $core_bottom] -orientation MY
place_macro -macro_name $table_east -location [list $inner_east $core_bottom] -orientation R0

# An M5 track inside a macro pin lets the router drop a via onto the pin, and the via's M4
# enclosure then comes too near the macro's own supply bars beside the pin. Each macro moves by
# the fewest sites that leave every pin between two M5 tracks.
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$tracks getGridPatternX 0] track_origin track_count track_step
set site [expr {round($site_width * $units)}]
proc pins_on_tracks {inst origin step} {
  set hits 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set track [expr {$origin + int(ceil(double([$box xMin] - $origin) / $step)) * $step}]
    if {$track > [$box xMin] && $track < [$box xMax]} {
      incr hits
    }
  }
  return $hits
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  foreach shift {0 -1 1 -2 2 -3 3 -4 4} {
    $inst setLocation [expr {$x + $shift * $site}] $y
    set box [$inst getBBox]
    if {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [pins_on_tracks $inst $track_origin $track_step] == 0} {
      break
    }
  }
  if {[pins_on_tracks $inst $track_origin $track_step]} {
    error "[$inst getName] has pins on M5 tracks wherever it stands"
  }
  $inst setPlacementStatus FIRM
}

# Pins go on the spine edge (north in R0) over the standard-cell columns only.
set halo $::env(MACRO_ROWS_HALO_X)
set excluded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend excluded -exclude top:[expr {[$box xMin] / $units - $halo}]-[expr {[$box xMax] / $units + $halo}]
  }
}
place_pins -hor_layers M4 -ver_layers M5 -exclude left:* -exclude right:* -exclude bottom:* {*}$excluded
