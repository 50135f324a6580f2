read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT)
read_lef $::env(MONITOR_LEF)
read_def $::env(SOC_DEF)

# tracks of the block's own grid
foreach {layer offset pitch} {M1 0.009 0.036 M2 0.009 0.036 M3 0.009 0.036 M4 0.012 0.048 M5 0.012 0.048
                              M6 0.016 0.064 M7 0.016 0.064} {
  make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
}

# The guides are given, because the global router finds no way along the channel. Four nets on
# open layers route clean in four passes, so the router stops after five.
set_routing_layers -signal M2-M7
read_guides $::env(SOC_GUIDE)
detailed_route -output_drc $::env(OUT)/route.drc -verbose 1 -droute_end_iter 5
write_def $::env(OUT)/soc.routed.def
# picture of the keep-out and the channel on M3
set options {}
foreach layer {M1 M2 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -area {118 0 161 170} -width 360 {*}$options $::env(OUT)/keepout.png

# every net spans from its pin at the SoC's edge to its monitor pin, and the router leaves no
# violation
set block [ord::get_db_block]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set failed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  set low ""
  set high ""
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set low [expr {$low eq "" ? [$shape yMin] : min($low, [$shape yMin])}]
        set high [expr {$high eq "" ? [$shape yMax] : max($high, [$shape yMax])}]
      }
    }
  }
  set edge [[lindex [$net getBTerms] 0] getBBox]
  set monitor [[lindex [$net getITerms] 0] getBBox]
  set pass [expr {$low ne "" && $low <= [$edge yMax] && $high >= [$monitor yMin]}]
  puts [format "%s net %-10s wire from y %s to %s" [expr {$pass ? "PASS" : "FAIL"}] [$net getName] $low $high]
  incr failed [expr {!$pass}]
}
set report [open $::env(OUT)/route.drc]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts [format "%s violations %d" [expr {$violations == 0 ? "PASS" : "FAIL"}] $violations]
if {$failed || $violations} {
  error "the monitor's nets did not route through the channel"
}
