set final $::env(FINAL)
set tile $::env(TILE_FINAL)
foreach path [list $tile.v $tile.slow.spef $tile.fast.spef $final.v $final.slow.spef $final.fast.spef $::env(SDC)] {
  if {![file exists $path]} {
    error "missing input $path: flat timing needs the routed top and tile"
  }
}

source [file join [file dirname [info script]] read_cells.tcl]

# the top linked with the tile's routed netlist, each copy with the tile's parasitics
set tiles {}
set netlist [open $final.v]
foreach line [split [read $netlist] "\n"] {
  if {[regexp {^\s*rtr_tile\w*\s+(\S+)\s*\(} $line -> instance]} {
    lappend tiles $instance
  }
}
close $netlist
if {[llength $tiles] != 8} {
  error "$final.v holds [llength $tiles] tiles, not 8"
}
read_verilog $tile.v
read_verilog $final.v
link_design -hier $::env(DESIGN_NAME)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $final.$corner.spef
  foreach instance $tiles {
    read_spef -corner $corner -path $instance $tile.$corner.spef
  }
}
