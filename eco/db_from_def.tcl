source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(ECO_DB)

# The whole layout is checked for opens and spacing, since the scratch session saw only the
# nets that it routed.
set_thread_count $::env(NUM_CORES)
source $::env(ROUTER_ECO_TCL)
set faults [wiring_faults]
drt::check_drc -output_file $::env(ECO_DRC)
if {$faults != 0} {
  error "$faults wiring faults in the ECO's layout"
}
if {[file size $::env(ECO_DRC)] > 0} {
  error "routing violations in the ECO's layout, see $::env(ECO_DRC)"
}
puts "ECO: no wiring faults and no routing violations"
