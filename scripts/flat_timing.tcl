set mode $::env(MODE)
set final $::env(FINAL)
set tile $::env(TILE_FINAL)
set memories {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
foreach path [list $tile.v $tile.slow.spef $tile.fast.spef $final.v $final.slow.spef $final.fast.spef] {
  if {![file exists $path]} {
    error "missing input $path: flat timing needs the routed top and tile"
  }
}

# libraries and cells, the tile's abstract views aside
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    set name [file rootname [file tail $lib]]
    if {![string match rtr_tile* $name] && $name ni $memories} {
      read_liberty -corner $corner $lib
    }
  }
  foreach memory $memories {
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/$memory.lib
  }
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  set name [file rootname [file tail $lef]]
  if {![string match rtr_tile* $name] && $name ni $memories} {
    read_lef $lef
  }
}
foreach memory $memories {
  read_lef $::env(PLATFORM_DIR)/lef/$memory.lef
}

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
