# With several corners loaded, a model takes the slow corner's arcs, so each session reads one.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# The level's own constraints are read without the port drivers, which would count into every
# arc of the model, and without the case analysis on scan_en, so that the model keeps the scan
# arcs for the parent's shift mode.
set source [open $::env(FUNC_SDC_FILE)]
set constraints [open $::env(VIEWS)/model.$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell|^\s*set_case_analysis.*scan_en} $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
set ::clock_tree_built 1
source $::env(VIEWS)/model.$corner.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEWS)/$::env(DESIGN_NAME).$corner.lib
