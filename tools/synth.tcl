lassign $argv top out sdc boxes
set sources [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

set_thread_count $::env(NUM_CORES)

# slow corner, every threshold, macros last
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# cells kept out
# DFFHQx4 has no scan twin, so every flop stays a DFFHQN that the floorplan swaps for an SDFH.
# Flops come in RVT only, which keeps their hold and leakage predictable.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*}
set_dont_use {DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers as written
# The head and count tables of a tile are flops by design (4,608 bits each), above the default memory limit.
set_memory_limit 16384
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set options [list -top $top]
foreach box $boxes {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt

# threshold mix
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set total 0
foreach count [dict values $counts] {
  incr total $count
}
set report [open $out/vt.txt w]
dict for {vt count} $counts {
  puts $report [format "%-6s %7d %6.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts $report [format "%-6s %7d" total $total]
close $report
