# With several corners loaded, a model takes the slow corner's arcs, so each session reads one.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# The clock port's driver would count into every arc of the model, so the level's own
# constraints are read without it. The flow's copy of them names the slow library.
set source [open $::env(SDC_FILE)]
set constraints [open $::env(VIEWS)/model.$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {set_driving_cell.*core_clk} $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $::env(VIEWS)/model.$corner.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name rtr_tile_$corner $::env(VIEWS)/rtr_tile.$corner.lib

# The obstructions of the reserved M6 tracks stay out of the abstract, so the top may use them.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $::env(VIEWS)/rtr_tile.lef
}
