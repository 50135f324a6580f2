source [file join [file dirname [info script]] read_flat.tcl]

set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 20}]
set report [open $::env(REPORT) w]

# worst hold at each corner
foreach corner {slow fast} {
  puts $report [format "worst hold %-4s %+8.1f ps" $corner [worst_slack -min -corner $corner]]
}

# worst endpoints at each corner
foreach corner {slow fast} {
  puts $report "\n$count worst hold endpoints, $corner"
  set paths [find_timing_paths -path_delay min -corner $corner -sort_by_slack \
    -group_path_count $count -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no hold path found at the $corner corner"
  }
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    puts $report [format "%+8.1f  %s  <-  %s" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
}

# the worst endpoint at SS, and those named in TRACE so that both databases can be run on the
# endpoints of either
set worst [find_timing_paths -path_delay min -corner slow -sort_by_slack]
set endpoints [list [get_full_name [get_property [lindex $worst 0] endpoint]]]
if {[info exists ::env(TRACE)]} {
  foreach endpoint $::env(TRACE) {
    if {$endpoint ni $endpoints} {
      lappend endpoints $endpoint
    }
  }
}

# launch and capture clock paths, element by element
foreach endpoint $endpoints {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    error "no pin $endpoint in this design"
  }
  foreach corner {slow fast} {
    with_output_to_variable text {
      report_checks -path_delay min -corner $corner -to $pin -format full_clock_expanded \
        -fields {slew cap input_pin fanout} -digits 1
    }
    puts $report "\nhold to $endpoint, $corner\n$text"
  }
}

# the clock nets named for a closer look
if {[info exists ::env(NETS)]} {
  foreach name $::env(NETS) {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      error "no net $name in this design"
    }
    foreach corner {slow fast} {
      with_output_to_variable text { report_net -corner $corner -digits 2 $net }
      puts $report "\nnet $name, $corner\n$text"
    }
  }
}
close $report
