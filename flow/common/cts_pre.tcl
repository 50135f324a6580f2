source $::env(FLOW_SCRIPTS)/common/padding.tcl

# The platform prices clock wires at 51 ohm/um, but the trunks are routed on M5 and M6.
set_wire_rc -clock -layer M5

# The tree builder would give the memories a tree of their own, clocked well before the
# registers that feed them. Their clock pins are taken off the clock nets here and joined to
# the register tree after it is built.
set ::macro_clock_pins {}
set block [ord::get_db_block]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ::macro_clock_pins $iterm
        $iterm disconnect
      }
    }
  }
}
puts "Took [llength $::macro_clock_pins] memory clock pins off the clock nets."
