read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_def $::env(ECO_START_DEF)
read_sdc $::env(ECO_START_SDC)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$block getDbUnitsPerMicron])}]
regexp {\d+} $::env(MIN_CLK_ROUTING_LAYER) lowest_clock_layer
set reach [expr {round(1.0 * $units)}]

source [file join [file dirname [info script]] dips.tcl]

set trunks [clock_trunks $block]

set low_trunks {}
set sites_of {}
foreach net $trunks {
  set sites [dip_sites $net]
  if {[llength $sites]} {
    lappend low_trunks $net
    dict set sites_of [$net getName] $sites
  }
}
puts "ECO: [llength $low_trunks] of [llength $trunks] trunk nets dip below M$lowest_clock_layer"

# Sites go into buckets of 10 um, so that each shape on M6 and its vias is compared only with
# the sites near it.
set bucket [expr {round(10 * $units)}]
set near_sites {}
set site_list {}
foreach net $low_trunks {
  foreach site [dict get $sites_of [$net getName]] {
    set index [llength $site_list]
    lappend site_list [list [$net getName] {*}$site]
    lassign $site x_low y_low x_high y_high
    for {set column [expr {$x_low / $bucket}]} {$column <= $x_high / $bucket} {incr column} {
      for {set row [expr {$y_low / $bucket}]} {$row <= $y_high / $bucket} {incr row} {
        dict lappend near_sites $column,$row $index
      }
    }
  }
}
set slack [expr {round(0.1 * $units)}]
set blockers_of {}
proc note_blocker {name kind layer_name x_low y_low x_high y_high} {
  global near_sites site_list blockers_of bucket slack
  set seen {}
  for {set column [expr {($x_low - $slack) / $bucket}]} {$column <= ($x_high + $slack) / $bucket} {incr column} {
    for {set row [expr {($y_low - $slack) / $bucket}]} {$row <= ($y_high + $slack) / $bucket} {incr row} {
      if {![dict exists $near_sites $column,$row]} {
        continue
      }
      foreach index [dict get $near_sites $column,$row] {
        if {$index in $seen} {
          continue
        }
        lappend seen $index
        lassign [lindex $site_list $index] net sx_low sy_low sx_high sy_high
        if {$net eq $name || $x_high < $sx_low - $slack || $x_low > $sx_high + $slack ||
            $y_high < $sy_low - $slack || $y_low > $sy_high + $slack} {
          continue
        }
        dict set blockers_of $index "$name:$kind:$layer_name" 1
      }
    }
  }
}

# supply wiring on M6 and the vias to it over the sites
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layers [lmap via_box [$box getViaBoxes] {[$via_box getTechLayer] getName}]
        if {"M6" in $layers} {
          note_blocker [$net getName] supply via [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      } elseif {[[$box getTechLayer] getName] eq "M6"} {
        note_blocker [$net getName] supply M6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# M6 shapes of the other routed nets over a site
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || $net in $low_trunks || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set kind [expr {[llength [$net getBTerms]] ? "port" : "signal"}]
  foreach shape [net_shapes $net] {
    lassign $shape layer_name x_low y_low x_high y_high
    if {$layer_name eq "M6"} {
      note_blocker $name $kind M6 $x_low $y_low $x_high $y_high
    }
  }
}

# the sites with what stands on M6 over each
set report [open $::env(ECO_SITES) w]
puts $report "net\tx_low\ty_low\tx_high\ty_high\tlength_um\tlayers\tblockers"
set index 0
foreach site $site_list {
  lassign $site net x_low y_low x_high y_high length layers
  set blockers {}
  if {[dict exists $blockers_of $index]} {
    set blockers [dict keys [dict get $blockers_of $index]]
  }
  puts $report [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%s\t%s" $net [expr {$x_low / $units}] [expr {$y_low / $units}] \
    [expr {$x_high / $units}] [expr {$y_high / $units}] [expr {$length / $units}] [join $layers ,] [join $blockers " "]]
  incr index
}
close $report

