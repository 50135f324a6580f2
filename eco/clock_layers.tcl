# Scratch session on the released top with the trunks' dips cut out of its DEF. Every other net
# is held in place as special wiring, and the router joins the cut trunks again on M6 and M7.
# Only the trunks' new wiring leaves this session, in the DEF that it writes.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_def $::env(ECO_TRIMMED_DEF)
read_sdc $::env(ECO_START_SDC)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$block getDbUnitsPerMicron])}]
regexp {\d+} $::env(MIN_CLK_ROUTING_LAYER) lowest_clock_layer
set reach [expr {round(1.0 * $units)}]
source [file join [file dirname [info script]] dips.tcl]

# the trunks and their sites, as the site list gives them
set low_trunks {}
set sites_of {}
set sites [open $::env(ECO_SITES)]
gets $sites
while {[gets $sites line] >= 0} {
  lassign [split $line "\t"] name x_low y_low x_high y_high
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {$net ni $low_trunks} {
    lappend low_trunks $net
  }
  dict lappend sites_of $name [lmap value [list $x_low $y_low $x_high $y_high] {expr {round($value * $units)}}]
}
close $sites

# every other routed net becomes special wiring, which the router keeps as it stands
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || $net in $low_trunks} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set walker [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO: $held nets held as special wiring"

# The trunks keep to M6 and M7, and M2 to M5 are closed over each site, so that the router can
# join the cut ends only on the clock layers. A trunk that dipped again beside its closed sites,
# where supply vias fill the M6 tracks, is routed anew in a later round, with each of its sites
# so far closed by a wider margin.
source $::env(ROUTER_ECO_TCL)
set names [lmap net $low_trunks {$net getName}]
hold_layers [get_nets $names] $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set margin [expr {round($::env(ECO_SITE_MARGIN) * $units)}]
set closed {}
foreach path $::env(ECO_CLOSED_SITES) {
  set file [open $path]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] in $names} {
      lappend closed [lmap value [lrange $fields 1 4] {expr {round($value * $units)}}]
    }
  }
  close $file
}
if {$::env(ECO_ROUTE_ANEW)} {
  foreach net $low_trunks {
    odb::dbWire_destroy [$net getWire]
  }
}
# A closed box keeps clear of the trunks' pins, or their ways in would be cut: near a pin it
# loses its margin, and over one it is left out.
set pins {}
set clearance [expr {round(0.2 * $units)}]
foreach net $low_trunks {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
proc over_pin {box} {
  global pins
  lassign $box x_low y_low x_high y_high
  foreach pin $pins {
    if {[lindex $pin 2] > $x_low && [lindex $pin 0] < $x_high && [lindex $pin 3] > $y_low && [lindex $pin 1] < $y_high} {
      return 1
    }
  }
  return 0
}
set open_sites 0
foreach site $closed {
  lassign $site x_low y_low x_high y_high
  set box [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] [expr {$y_high + $margin}]]
  if {[over_pin $box]} {
    set box $site
  }
  if {[over_pin $box]} {
    incr open_sites
    continue
  }
  for {set level 2} {$level < $lowest_clock_layer} {incr level} {
    odb::dbObstruction_create $block [$tech findLayer M$level] {*}$box
  }
}
puts "ECO: [expr {[llength $closed] - $open_sites}] sites closed, $open_sites over pins left open"

source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 100 -critical_nets_percentage 0
route_unheld -output_drc $::env(ECO_DRC) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set count 0
set left 0
foreach net $low_trunks {
  set sites [dip_sites $net]
  if {[llength $sites]} {
    incr left
    incr count [llength $sites]
  }
}
puts "ECO: [llength $low_trunks] trunks joined, $left of them with $count new sites below M$lowest_clock_layer"

write_def $::env(ECO_ROUTED_DEF)
set names [open $::env(ECO_NETS) w]
puts $names [join [lsort [lmap net $low_trunks {$net getName}]] "\n"]
close $names
# The closed sites overlap held wiring, which the router reports against them. Only violations
# of the rerouted nets count here; the layout as a whole is checked once it is read back.
set report [open $::env(ECO_DRC)]
set own 0
set rerouted_names [lmap net $low_trunks {$net getName}]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [regexp -all -inline {net:\S+} $sources] {
      if {[string range $source 4 end] in $rerouted_names} {
        incr own
        break
      }
    }
  }
}
close $report
puts "ECO: $own routing violations of the rerouted nets"
if {$own > 0} {
  error "$own routing violations of the rerouted nets, see $::env(ECO_DRC)"
}
