# usage: tclsh vt_share.tcl LEVEL NETLIST REPORT
lassign $argv level netlist_file report_file
set limit 35.0

proc verdict {line} {
  global report_file
  set report [open $report_file w]
  puts $report $line
  close $report
  puts $line
  if {[string match FAIL* $line]} {
    exit 1
  }
}

if {![file exists $netlist_file]} {
  verdict "FAIL $level: missing input $netlist_file, the level is not routed"
}

# Standard cells by threshold, from the suffix of the cell name. Macros and hardened tiles have
# none, and tap, fill and decap cells are no logic.
set counts [dict create R 0 L 0 SL 0]
set other 0
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*(\w+)\s+\S+\s*\(} $line -> master] || $master eq "module"} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr counts $vt
  } elseif {[string match *_ASAP7_* $master]} {
    incr other
  }
}
close $netlist
if {$other} {
  verdict "FAIL $level: $other cells of a threshold other than RVT, LVT and SLVT in $netlist_file"
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  verdict "FAIL $level: no standard cells in $netlist_file"
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
verdict [format "%s %s SLVT %.1f%% of %d cells (at most %.0f%%): RVT %d, LVT %d, SLVT %d" \
  [expr {$share <= $limit ? "PASS" : "FAIL"}] $level $share $cells $limit \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
