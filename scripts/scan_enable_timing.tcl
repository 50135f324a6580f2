source [file join [file dirname [info script]] read_top.tcl]

# worst path to the pins, as {slack startpoint endpoint delay}, the delay counted from the port
proc worst_path {corner side from to} {
  set options [list -to $to -path_delay $side -corner $corner -group_path_count 1 -digits 2]
  if {$from ne ""} {
    lappend options -from $from
  }
  with_output_to_variable text { report_checks {*}$options }
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]
      || ![regexp {\n\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]
      || ![regexp {\n\s*([-0-9.]+)\s+data arrival time} $text -> arrival]} {
    error "no $side path [expr {$from eq "" ? "" : "from [get_full_name $from] "}]to the [llength $to] pins at the $corner corner:\n$text"
  }
  if {$from eq ""} {
    return [list $slack $start $end]
  }
  if {![regexp {\n\s*[-0-9.]+\s+([-0-9.]+)\s+[v^]?\s*input external delay} $text -> launch]} {
    error "no input delay in the path from $from:\n$text"
  }
  return [list $slack $start $end [expr {$arrival - $launch}]]
}

proc pins_of {pattern pin} {
  set cells [get_cells -filter "ref_name =~ $pattern" *]
  if {[llength $cells] == 0} {
    error "no $pattern cells in the netlist"
  }
  return [get_pins -of_objects $cells -filter "lib_pin_name == $pin"]
}

set scan_flops [pins_of SDFH* SE]
set clock_gates [pins_of ICG* SE]
set tiles [get_pins u_tile*/scan_en]
set scan_inputs [concat [pins_of SDFH* SI] [get_pins u_tile*/scan_in*] [get_ports scan_out*]]

# results go to the log as they come, so that a run that stops shows the lines before it
set results {}
proc record {line} {
  global results
  lappend results $line
  puts $line
}
record [format "scan enables: %d scan flops, %d clock gates, %d tiles" \
  [llength $scan_flops] [llength $clock_gates] [llength $tiles]]

# shift paths, ending at the scan inputs and outputs
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    lassign [worst_path $corner $side "" $scan_inputs] slack start end
    record [format "shift    %-4s %-5s %+10.2f ps  %s -> %s" $corner $check $slack $start $end]
  }
}

with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[string trim $unconstrained] eq ""} {
  set count 0
} elseif {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained -> count]} {
  error "unread check_setup output:\n$unconstrained"
}
record "unconstrained endpoints: $count"

# scan_en's own changes, to each kind of enable
set failed [expr {$count > 0}]
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    foreach {kind pins} [list flops $scan_flops gates $clock_gates tiles $tiles] {
      lassign [worst_path $corner $side [get_ports scan_en] $pins] slack start end delay
      set pass [expr {$slack >= 0}]
      incr failed [expr {!$pass}]
      record [format "%s scan_en %-4s %-5s %-5s %+10.2f ps  delay %7.2f ps  to %s" \
        [expr {$pass ? "PASS" : "FAIL"}] $corner $check $kind $slack $delay $end]
    }
  }
}

set report [open $::env(REPORT) w]
puts $report [join $results "\n"]
close $report
if {$failed} {
  error "scan_en fails $failed of its timing checks"
}
