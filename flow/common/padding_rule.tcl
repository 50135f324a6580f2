# Cells of five or more signal pins (scan flops among them) need one free site on each side.
# Returns the number of such cells and the names of those that lack it.
proc padding_crowding {cells} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set by_row [dict create]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    dict lappend by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
  set padded 0
  set crowded {}
  dict for {y row} $by_row {
    set row [lsort -integer -index 0 $row]
    for {set index 0} {$index < [llength $row]} {incr index} {
      lassign [lindex $row $index] left right inst
      set signals 0
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals < 5} {
        continue
      }
      incr padded
      if {($index > 0 && $left - [lindex $row [expr {$index - 1}] 1] < $site_width) ||
          ($index < [llength $row] - 1 && [lindex $row [expr {$index + 1}] 0] - $right < $site_width)} {
        lappend crowded [$inst getName]
      }
    }
  }
  return [list $padded $crowded]
}
