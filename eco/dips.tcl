source $::env(FLOW_SCRIPTS)/common/clock_trunks.tcl

# A dip is trunk wire below the clock layers more than a micron from the net's pins. Pieces of a
# net within a micron of each other form one site.
proc dip_sites {net} {
  global lowest_clock_layer reach
  set pieces {}
  foreach piece [low_trunk_wire $net $lowest_clock_layer $reach] {
    lassign $piece near x_low y_low x_high y_high length layer_name
    if {!$near} {
      lappend pieces [list $x_low $y_low $x_high $y_high $length $layer_name]
    }
  }
  set sites {}
  foreach piece $pieces {
    lassign $piece x_low y_low x_high y_high length layer_name
    set kept {}
    foreach site $sites {
      lassign $site sx_low sy_low sx_high sy_high slength slayers
      if {$x_low <= $sx_high + $reach && $x_high >= $sx_low - $reach && $y_low <= $sy_high + $reach && $y_high >= $sy_low - $reach} {
        set x_low [expr {min($x_low, $sx_low)}]
        set y_low [expr {min($y_low, $sy_low)}]
        set x_high [expr {max($x_high, $sx_high)}]
        set y_high [expr {max($y_high, $sy_high)}]
        set length [expr {$length + $slength}]
        set layer_name [lsort -unique [concat $layer_name $slayers]]
      } else {
        lappend kept $site
      }
    }
    set sites [concat $kept [list [list $x_low $y_low $x_high $y_high $length $layer_name]]]
  }
  return $sites
}

