set mode $::env(MODE)
set final $::env(FINAL)
set tile $::env(TILE_FINAL)
foreach path [list $tile.v $tile.slow.spef $tile.fast.spef $final.v $final.slow.spef $final.fast.spef] {
  if {![file exists $path]} {
    error "missing input $path: flat timing needs the routed top and tile"
  }
}

source [file join [file dirname [info script]] read_cells.tcl]

# the top linked with the tile's routed netlist, each copy with the tile's parasitics
set tiles {}
set netlist [open $final.v]
foreach line [split [read $netlist] "\n"] {
  if {[regexp {^\s*rtr_tile\s+(\S+)\s*\(} $line -> instance]} {
    lappend tiles $instance
  }
}
close $netlist
if {[llength $tiles] != 8} {
  error "$final.v holds [llength $tiles] tiles, not 8"
}
read_verilog $tile.v
read_verilog $final.v
link_design -hier rtr_top
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $final.$corner.spef
  foreach instance $tiles {
    read_spef -corner $corner -path $instance $tile.$corner.spef
  }
}

# worst slack of each check at each corner
set results {}
set failed 0
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set slack [worst_slack -$side -corner $corner]
    set total [total_negative_slack -$side -corner $corner]
    set pass [expr {$slack >= 0}]
    lappend results [format "%s %-5s %-4s %-5s worst slack %+8.1f ps, total negative slack %10.1f ps" \
      [expr {$pass ? "PASS" : "FAIL"}] $mode $corner $check $slack $total]
    incr failed [expr {!$pass}]
  }
}

set report [open $::env(REPORT) w]
puts $report [join $results "\n"]
foreach {corner side} {slow max fast min} {
  with_output_to_variable paths { report_checks -corner $corner -path_delay $side -group_path_count 5 -digits 1 }
  puts $report $paths
}
close $report
puts [join $results "\n"]
if {$failed} {
  error "rtr_top fails $failed flat timing checks in $mode mode"
}
