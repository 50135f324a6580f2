source $::env(FLOW_SCRIPTS)/common/tracks.tcl

# every fourth M7 track stays free for the SoC
reserve_tracks M7 4

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $units}]
set die_height [expr {[$die yMax] / $units}]

# Two rows of four tiles face the spine. The upper row is mirrored (MX), so that every tile's
# pins, on its north edge in R0, face the spine. Tiles go west to east in name order, the
# first four in the lower row.
set tiles {}
foreach inst [$block getInsts] {
  if {[string match rtr_tile* [[$inst getMaster] getName]]} {
    lappend tiles [$inst getName]
  }
}
set tiles [lsort -dictionary $tiles]
set tile_master [[$block findInst [lindex $tiles 0]] getMaster]
set tile_width [expr {[$tile_master getWidth] / $units}]
set tile_height [expr {[$tile_master getHeight] / $units}]
set channel [expr {($die_width - 4 * $tile_width) / 3}]
set spine [expr {$die_height - 2 * $tile_height}]

# The tiles reach the die edges, outside the rows of the core, so they are placed directly.
foreach tile $tiles {
  set inst [$block findInst $tile]
  set column [expr {[lsearch $tiles $tile] % 4}]
  set x [expr {round($column * ($tile_width + $channel) * $units)}]
  if {[lsearch $tiles $tile] < 4} {
    $inst setOrient R0
    $inst setLocation $x 0
  } else {
    $inst setOrient MX
    $inst setLocation $x [expr {round(($tile_height + $spine) * $units)}]
  }
  $inst setPlacementStatus FIRM
}

# The 30 um process-monitor keep-out stands in the lower half of the spine, centred on the
# channel between the first and second lower tiles, and blocks placement and M1 to M5.
set keepout_size 30.0
set keepout_left [expr {$tile_width + $channel / 2 - $keepout_size / 2}]
set keepout_bottom [expr {$tile_height + ($spine / 2 - $keepout_size) / 2}]
# Its lower edge moves down to a row boundary, so that its upper edge falls inside a row that it
# cuts: an edge within nanometres under a boundary leaves the row above with taps whose rail the
# keep-out's metal removes.
set row_pitch [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $units}]
set keepout_bottom [expr {floor($keepout_bottom / $row_pitch + 1e-6) * $row_pitch}]
set keepout [list $keepout_left $keepout_bottom [expr {$keepout_left + $keepout_size}] \
  [expr {$keepout_bottom + $keepout_size}]]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5} {
  create_obstruction -region $keepout -layer $layer
}

# The channel under the keep-out can be left only on M6 and M7, so it takes no cells either.
create_blockage -region [list [lindex $keepout 0] 0 [lindex $keepout 2] [lindex $keepout 1]]

# Rows through the keep-out and under it are cut at its edges, so that no tap or rail lands
# inside them.
lassign [lmap value $keepout {expr {round($value * $units)}}] keepout_left keepout_bottom keepout_right keepout_top
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_top} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set left_sites [expr {($keepout_left - [$box xMin]) / $site_width}]
  set right_start [expr {[$box xMin] + (($keepout_right - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
  set right_sites [expr {([$box xMax] - $right_start) / $site_width}]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $left_sites $site_width
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_start [$box yMin] $orient HORIZONTAL $right_sites $site_width
  }
}

# Ports of one interface spread evenly over a stretch of one edge, on free tracks of a layer.
proc spread_pins {patterns edge layer_name low high {keep_out {}}} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]

  set ports {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
        lappend ports [$bterm getName]
      }
    }
  }
  set ports [lsort -dictionary -unique $ports]

  if {$edge in {west east}} {
    set routing Y
  } else {
    set routing X
  }
  set tracks [lsort -integer -unique [$grid getGridX]]
  if {$routing eq "Y"} {
    set tracks [lsort -integer -unique [$grid getGridY]]
  }

  # A port takes two tracks, so that every pin has a free track beside it. On a layer with
  # reserved tracks the pin placer snaps pins to the first track of each period, which has a
  # free track on either side, and the power grid's M7 groups fill every sixteenth period.
  set tracks_per_port 2
  if {[$grid getNumGridPatterns$routing] > 1} {
    lassign [$grid getGridPattern$routing 0] origin count step
    set tracks {}
    for {set period 0} {$period < $count} {incr period} {
      if {$layer_name ne "M7" || $period % 16} {
        lappend tracks [expr {$origin + $period * $step}]
      }
    }
    set tracks_per_port 1
  }
  # A north or south pin within 2 um of a tile's side drops to M6 over the tile to reach the
  # channel, where the tile's own M6 supply wires leave it no room, so pins keep clear of them.
  set sides {}
  if {$routing eq "X"} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend sides [expr {[[$inst getBBox] xMin] / $units}] [expr {[[$inst getBBox] xMax] / $units}]
      }
    }
  }
  set free {}
  foreach track $tracks {
    set position [expr {$track / $units}]
    if {$position < $low || $position > $high} {
      continue
    }
    set clear 1
    foreach side $sides {
      if {abs($position - $side) < 2.0} {
        set clear 0
      }
    }
    foreach {keep_low keep_high} $keep_out {
      if {$position >= $keep_low && $position <= $keep_high} {
        set clear 0
      }
    }
    if {$clear} {
      lappend free $position
    }
  }
  set count [llength $ports]
  if {$count * $tracks_per_port > [llength $free]} {
    error "$count ports need [expr {$tracks_per_port * $count}] $layer_name tracks on the $edge edge, [llength $free] are free"
  }

  set index 0
  foreach port $ports {
    set position [lindex $free [expr {int(($index + 0.5) * [llength $free] / $count)}]]
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list [expr {[$die xMax] / $units}] $position] }
      north { set location [list $position [expr {[$die yMax] / $units}]] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
    incr index
  }
}

# Header in and credits on the west edge and header out and flow-control events on the east
# edge, both within the spine. AXI4-Lite, clocks and resets take the middle of the north edge
# and scan the middle of the south edge, on M7 over the tiles, which route up to M6 only. The
# clocks stand over the middle channel, so that each enters through a buffer right below its
# pin: from a pin over a tile the clock wire had to run down to the spine and back up.
set spine_low [expr {$tile_height + 2.0}]
set spine_high [expr {$tile_height + $spine - 2.0}]
spread_pins {hdr_in_* crd_*} west M4 $spine_low $spine_high
spread_pins {hdr_out_* fc_*} east M4 $spine_low $spine_high
set middle [expr {$die_width / 2}]
spread_pins {core_clk ctl_clk} north M7 [expr {$middle - 2}] [expr {$middle + 2}]
spread_pins {axil_* core_rst_n ctl_rst_n} north M7 [expr {$middle - 25}] [expr {$middle + 25}] \
  [list [expr {$middle - 3}] [expr {$middle + 3}]]
spread_pins {scan_*} south M7 [expr {$middle - 15}] [expr {$middle + 15}]

# the router's own settings, kept in the database for the later stages
if {[env_var_exists_and_non_empty ROUTER_SETTINGS_TCL]} {
  source $::env(ROUTER_SETTINGS_TCL)
}
