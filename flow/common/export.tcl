source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
set export $::env(EXPORT)
set block [ord::get_db_block]

if {![env_var_equals WRITE_LAYOUT 0]} {
  write_def $export.def
  write_verilog -remove_cells {TAPCELL*} $export.v
}

# Timing at both corners on the wires of the stage: estimated from the placement or the global
# routes, or extracted, one SPEF for each corner.
if {[env_var_equals REPORT_TIMING 1]} {
  set parasitics [expr {[env_var_exists_and_non_empty PARASITICS] ? $::env(PARASITICS) : "placement"}]
  if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
  } else {
    foreach corner {slow fast} {
      read_spef -corner $corner $parasitics.$corner.spef
    }
  }
  set clock_tree [get_property [lindex [all_clocks] 0] is_propagated]
  set report [open $export.timing.rpt w]
  set slack [dict create]
  foreach corner {slow fast} {
    dict set slack $corner setup [worst_slack -max -corner $corner]
    dict set slack $corner hold [worst_slack -min -corner $corner]
    puts $report [format "%-5s worst setup slack %+8.1f ps  setup TNS %10.1f ps  worst hold slack %+8.1f ps  hold TNS %10.1f ps" \
      $corner [dict get $slack $corner setup] [total_negative_slack -max -corner $corner] \
      [dict get $slack $corner hold] [total_negative_slack -min -corner $corner]]
  }
  with_output_to_variable area { report_design_area }
  with_output_to_variable ends { report_checks -corner slow -path_delay max -group_path_count 200 -format end }
  with_output_to_variable paths { report_checks -corner slow -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 }
  with_output_to_variable hold_paths { report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 }
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout }
  puts $report "$area\n$ends\n$paths\n$hold_paths\n$limits"

  # Insertion and skew count each clock pin at the middle of its early and late arrival, as
  # the port budgets do, so that the derates do not show as skew.
  if {$clock_tree} {
    foreach corner {slow fast} {
      set flops {}
      set memories {}
      foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        with_output_to_variable arrival { report_arrival -scene $corner -digits 3 $pin }
        if {[string match ICG* $master] || ![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
          continue
        }
        if {[string match fake* $master]} {
          lappend memories [format "%s %.1f" $name [expr {($early + $late) / 2}]]
        } else {
          lappend flops [expr {($early + $late) / 2}]
        }
      }
      set flops [lsort -real $flops]
      puts $report [format "%s corner: %d flops, clock insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" $corner \
        [llength $flops] [lindex $flops 0] [lindex $flops end] [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] \
        [expr {[lindex $flops end] - [lindex $flops 0]}]]
      puts $report "$corner corner memory clock pins (ps): [join $memories {, }]"
      with_output_to_variable skew { report_clock_skew -corner $corner }
      puts $report $skew
    }
  }
  close $report

  # a stage that hands on to a longer one must be close to timing
  foreach {side floor} {setup SETUP_FLOOR hold HOLD_FLOOR} {
    if {[env_var_exists_and_non_empty $floor]} {
      foreach corner {slow fast} {
        if {[dict get $slack $corner $side] < $::env($floor)} {
          error [format "%s slack %.1f ps at the %s corner is below %s ps" $side [dict get $slack $corner $side] $corner $::env($floor)]
        }
      }
    }
  }
}

# the checker compares without the scan outputs
if {![env_var_equals WRITE_LAYOUT 0]} {
  foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      [$bterm getNet] setDoNotTouch 0
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog -remove_cells {TAPCELL*} $export.equivalence.v
}
