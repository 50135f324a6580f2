set level $::env(DESIGN_NAME)
set final $::env(FINAL)
if {[string match rtr_tile* $level]} {
  set skew_limit 80.0
  set insertion_limit 350.0
  set inputs [list $final.v $final.slow.spef $final.fast.spef]
} else {
  set skew_limit 100.0
  set insertion_limit 600.0
  set tile $::env(TILE_FINAL)
  set inputs [list $tile.v $tile.slow.spef $tile.fast.spef $final.v $final.slow.spef $final.fast.spef]
}
foreach path $inputs {
  if {![file exists $path]} {
    error "missing input $path: $level is not routed"
  }
}

source [file join [file dirname [info script]] read_cells.tcl]

# the level flat, each tile copy with the tile's own parasitics
set tiles {}
if {![string match rtr_tile* $level]} {
  read_verilog $tile.v
  set netlist [open $final.v]
  foreach line [split [read $netlist] "\n"] {
    if {[regexp {^\s*rtr_tile\w*\s+(\S+)\s*\(} $line -> instance]} {
      lappend tiles $instance
    }
  }
  close $netlist
}
read_verilog $final.v
link_design -hier $level
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $final.$corner.spef
  foreach instance $tiles {
    read_spef -corner $corner -path $instance $tile.$corner.spef
  }
}

# Clock sinks are the flops and every clock pin of the memories. Clock gates are part of the tree.
set block [ord::get_db_block]
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {[$iterm isInputSignal] && [sta::is_clock $pin]} {
        lappend memory_pins $pin
      }
    }
  }
}
set flop_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match ICG* $master] && $master ni $memories} {
    lappend flop_pins $pin
  }
}

# The arrival of a pin is the middle of its early and late arrival, which is the arrival without
# the 5% derates of both sides.
proc arrivals {pins corner} {
  set found {}
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      dict lappend found $clock [expr {($early + $late) / 2}]
    }
  }
  return $found
}

set results {}
set failed 0
proc judge {corner name sinks flops memories} {
  global results failed skew_limit insertion_limit
  set sorted [lsort -real $sinks]
  set insertion [lindex $sorted end]
  set skew [expr {$insertion - [lindex $sorted 0]}]
  set pass [expr {$insertion <= $insertion_limit && $skew <= $skew_limit}]
  set line [format "%s %-4s %-17s insertion %6.1f ps (at most %.0f), skew %5.1f ps (at most %.0f), %d sinks" \
    [expr {$pass ? "PASS" : "FAIL"}] $corner $name $insertion $insertion_limit $skew $skew_limit [llength $sinks]]
  foreach {kind values} [list flops $flops memories $memories] {
    if {[llength $values]} {
      set values [lsort -real $values]
      append line [format ", %s %.1f to %.1f" $kind [lindex $values 0] [lindex $values end]]
    }
  }
  lappend results $line
  incr failed [expr {!$pass}]
}

foreach corner {slow fast} {
  set flops [arrivals $flop_pins $corner]
  set memory [arrivals $memory_pins $corner]
  set pins [expr {[llength $flop_pins] + [llength $memory_pins]}]
  set reached [llength [concat {*}[dict values $flops] {*}[dict values $memory]]]
  if {$reached < $pins} {
    lappend results "FAIL $corner [expr {$pins - $reached}] of $pins sinks have no clock arrival"
    incr failed
  }
  set all {}
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set clock_flops [expr {[dict exists $flops $clock] ? [dict get $flops $clock] : {}}]
    set clock_memories [expr {[dict exists $memory $clock] ? [dict get $memory $clock] : {}}]
    set sinks [concat $clock_flops $clock_memories]
    if {[llength $sinks] == 0} {
      lappend results "FAIL $corner $clock reaches no sink"
      incr failed
      continue
    }
    judge $corner $clock $sinks $clock_flops $clock_memories
    lappend all {*}$sinks
  }

  # ctl_clk is balanced to core_clk, so both clocks' sinks count as one set
  if {[llength [all_clocks]] > 1} {
    judge $corner [join [lmap clock [all_clocks] {get_name $clock}] +] $all {} {}
  }
}

set report [open $::env(REPORT) w]
puts $report [join $results "\n"]
close $report
puts [join $results "\n"]
if {$failed} {
  error "$level misses $failed of its clock limits"
}
