source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
set export $::env(EXPORT)

write_def $export.def
write_verilog -remove_cells {TAPCELL*} $export.v

# timing at both corners on estimated wires, once the cells are placed
set block [ord::get_db_block]
if {[env_var_equals REPORT_TIMING 1]} {
  estimate_parasitics -placement
  set report [open $export.timing.rpt w]
  foreach corner {slow fast} {
    puts $report [format "%-5s worst setup slack %+8.1f ps  setup TNS %10.1f ps  worst hold slack %+8.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
  with_output_to_variable area { report_design_area }
  with_output_to_variable ends { report_checks -corner slow -path_delay max -group_path_count 200 -format end }
  with_output_to_variable paths { report_checks -corner slow -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 }
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout }
  puts $report "$area\n$ends\n$paths\n$limits"
  close $report
}

# the checker compares without the scan outputs
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $export.equivalence.v
