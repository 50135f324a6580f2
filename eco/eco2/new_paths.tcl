# The worst setup and hold of the paths that start at FUNC_ENABLE's flops, by the clock that
# captures them, on the routed database with its extraction.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(SPEF)
set flops [get_cells {u_regs.g_pf*.u_enable.value*}]
if {[llength $flops] != 12} {
  error "[llength $flops] FUNC_ENABLE flops, not 12"
}
set report [open $::env(REPORT) w]
foreach {corner side} {slow max fast min slow min fast max} {
  foreach clock {core_clk ctl_clk} {
    set path [find_timing_paths -from $flops -to [get_clocks $clock] -path_delay $side -corner $corner]
    if {[llength $path] == 0} {
      error "no $side path from FUNC_ENABLE to $clock at the $corner corner"
    }
    set slack [expr {[get_property $path slack]}]
    set end [get_full_name [get_property $path endpoint]]
    puts $report [format "%-4s %-5s to %-8s %+8.1f ps  %s" $corner [expr {$side eq "max" ? "setup" : "hold"}] $clock $slack $end]
  }
}
close $report
