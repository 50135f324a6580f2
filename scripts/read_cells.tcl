set memories {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

# libraries and cells, the tile's abstract views aside
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    set name [file rootname [file tail $lib]]
    if {![string match rtr_tile* $name] && $name ni $memories} {
      read_liberty -corner $corner $lib
    }
  }
  foreach memory $memories {
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/$memory.lib
  }
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  set name [file rootname [file tail $lef]]
  if {![string match rtr_tile* $name] && $name ni $memories} {
    read_lef $lef
  }
}
foreach memory $memories {
  read_lef $::env(PLATFORM_DIR)/lef/$memory.lef
}
