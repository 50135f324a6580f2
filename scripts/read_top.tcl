set final $::env(FINAL)
foreach path [list $final.v $final.slow.spef $final.fast.spef $::env(SDC)] {
  if {![file exists $path]} {
    error "missing input $path"
  }
}

# the routed top at both corners, each tile by its Liberty view of the corner
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $final.v
link_design $::env(DESIGN_NAME)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $final.$corner.spef
}
