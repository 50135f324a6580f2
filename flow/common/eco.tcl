# ECO on the routed design, after detailed routing and before the fill cells: setup and hold are
# repaired on extracted wires at both corners, the changed and moved cells are legalized, the
# nets they touch are routed again, and the result is extracted and reported once more. A round
# runs only while an end lies below the slack that the ECO aims at; ECO_ROUNDS bounds them. The
# routed design before the ECO is kept beside the stage's own database.

proc eco_slacks {} {
  set line ""
  foreach corner {slow fast} {
    append line [format " %s setup %+.1f ps, hold %+.1f ps;" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  append line [format " %d slew and %d capacitance limits broken" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  return $line
}

# Extraction, with the parasitics read back for both corners, as the final report reads them.
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc eco_misses {} {
  set setup $::env(ECO_SETUP_MARGIN)
  set hold $::env(ECO_HOLD_MARGIN)
  expr {[worst_slack -max -corner slow] < $setup || [worst_slack -max -corner fast] < $setup ||
        [worst_slack -min -corner slow] < $hold || [worst_slack -min -corner fast] < $hold}
}

# The flow drops the other stages' variables here, so the ECO has margins of its own.
foreach name {ECO_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN} {
  if {![env_var_exists_and_non_empty $name]} {
    error "$name is not set"
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb
eco_extract 5_2_route_before_eco
puts "ECO: before, extracted:[eco_slacks]"
report_checks -path_delay min -corner slow -group_path_count 1 -digits 1
for {set round 1} {$round <= $::env(ECO_ROUNDS) && [eco_misses]} {incr round} {
  global_route -start_incremental
  repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
  source $::env(FLOW_SCRIPTS)/common/padding.tcl
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
  eco_extract 5_2_route_eco_$round
  puts "ECO: after round $round, extracted:[eco_slacks]"
}
