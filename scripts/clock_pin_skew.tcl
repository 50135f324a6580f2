source [file join [file dirname [info script]] read_top.tcl]

# worst path from one clock to the other, as {slack startpoint endpoint}
proc worst_path {corner side from to} {
  with_output_to_variable text {
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -corner $corner \
      -group_path_count 1 -digits 2
  }
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]
      || ![regexp {\n\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "no $side path from $from to $to at the $corner corner:\n$text"
  }
  return [list $slack $start $end]
}

proc cross_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      foreach {from to} {ctl_clk core_clk core_clk ctl_clk} {
        dict set slacks $corner,$check,$from [worst_path $corner $side $from $to]
      }
    }
  }
  return $slacks
}

set results {}
set failed 0
set slacks [cross_slacks]
dict for {key path} $slacks {
  lassign [split $key ,] corner check from
  lassign $path slack start end
  lappend results [format "%-4s %-5s from %-8s %+8.2f ps  %s -> %s" $corner $check $from $slack $start $end]
}

# A later ctl_clk costs the paths that it launches their setup slack and the paths that it
# captures their hold slack, and an earlier one the reverse.
proc budget {slacks pairs} {
  set least {}
  foreach corner {slow fast} {
    foreach {check from} $pairs {
      lappend least [lindex [dict get $slacks $corner,$check,$from] 0]
    }
  }
  return [tcl::mathfunc::min {*}$least]
}
set lag [budget $slacks {setup ctl_clk hold core_clk}]
set lead [budget $slacks {setup core_clk hold ctl_clk}]
foreach {name value} [list lag $lag lead $lead] {
  set pass [expr {$value >= 0}]
  incr failed [expr {!$pass}]
  lappend results [format "%s ctl_clk may %-4s core_clk at the pins by %6.2f ps" \
    [expr {$pass ? "PASS" : "FAIL"}] $name $value]
}

# Shifted by each budget at its pin, ctl_clk must leave the worst crossing path at zero slack.
foreach {name shift} [list lag $lag lead [expr {-$lead}]] {
  set_clock_latency -source $shift [get_clocks ctl_clk]
  set worst {}
  dict for {key path} [cross_slacks] {
    lappend worst [lindex $path 0]
  }
  set worst [tcl::mathfunc::min {*}$worst]
  set pass [expr {abs($worst) <= 0.05}]
  incr failed [expr {!$pass}]
  lappend results [format "%s ctl_clk shifted by %+.2f ps: worst crossing slack %+.2f ps" \
    [expr {$pass ? "PASS" : "FAIL"}] $shift $worst]
}

set report [open $::env(REPORT) w]
puts $report [join $results "\n"]
close $report
puts [join $results "\n"]
if {$failed} {
  error "rtr_top fails $failed of its clock pin skew checks"
}
