set mode $::env(MODE)
source [file join [file dirname [info script]] read_flat.tcl]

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
