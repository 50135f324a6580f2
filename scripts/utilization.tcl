set level $::env(DESIGN_NAME)
if {![file exists $::env(DEF)]} {
  error "missing input $::env(DEF): $level has no floorplan"
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set results {}
set failed 0

proc rule {pass text} {
  global results failed
  lappend results "[expr {$pass ? "PASS" : "FAIL"}] $text"
  incr failed [expr {!$pass}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend cells $inst
  }
}

if {[string match rtr_tile* $level]} {
  # Standard-cell area over the free core, which is the core less each macro and its halo on
  # every side.
  set limit 52.0
  set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $units)}]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $units)}]
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy]}]
  foreach inst $macros {
    set box [$inst getBBox]
    set free [expr {$free - double([$box dx] + 2 * $halo_x) * ([$box dy] + 2 * $halo_y)}]
  }
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $area / $free}]
  rule [expr {[llength $macros] == 6 && $utilization <= $limit}] \
    [format "$level utilization %.1f%% of the free core (at most %.0f%%): %d cells, %.1f of %.1f um2, %d macros" \
      $utilization $limit [llength $cells] [expr {$area / $units / $units}] [expr {$free / $units / $units}] [llength $macros]]
} else {
  # channels between neighbouring tiles of each row
  set limit 12.0
  set rows [dict create]
  foreach inst $macros {
    if {[string match rtr_tile* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  set tiles [llength [concat {*}[dict values $rows]]]
  rule [expr {$tiles == 8 && [dict size $rows] == 2}] "$level holds $tiles tiles in [dict size $rows] rows"
  dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    for {set index 1} {$index < [llength $row]} {incr index} {
      lassign [lindex $row [expr {$index - 1}]] left_min left_max left
      lassign [lindex $row $index] right_min right_max right
      set channel [expr {($right_min - $left_max) / $units}]
      rule [expr {$channel >= 0 && $channel <= $limit}] \
        [format "$level channel %-8s to %-8s %6.3f um (at most %.0f)" $left $right $channel $limit]
    }
  }
}

set report [open $::env(REPORT) w]
puts $report [join $results "\n"]
close $report
puts [join $results "\n"]
if {$failed} {
  error "$level misses $failed of its floorplan limits"
}
