set block [ord::get_db_block]

# Leaf nets of the tree that reach flops without passing a clock gate, found from the clock ports
# down through buffers, inverters and gates.
set leaves {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue [list [[$block findBTerm [get_full_name $source]] getNet] 0]
  }
}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net gated
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set leaf 1
    } elseif {[regexp {^(BUF|INV|ICG)} $master -> kind]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$gated || $kind eq "ICG"}]]
        }
      }
    }
  }
  if {$leaf && !$gated && [$net getFirstOutput] ne "NULL"} {
    lappend leaves $net
  }
}

# A memory clock pin is 25 fF, as much as fifty flop clock pins, so each memory gets a buffer of
# its own beside the leaf buffer nearest its pins, fed from the same parent net. The memory is
# then clocked with the registers around it, and the leaf keeps its slew.
set memories [dict create]
foreach iterm $::macro_clock_pins {
  dict lappend memories [$iterm getInst] $iterm
}
set index 0
dict for {memory pins} $memories {
  set pin [[lindex $pins 0] getBBox]
  set best ""
  set best_distance 0
  foreach net $leaves {
    set driver [[$net getFirstOutput] getBBox]
    set distance [expr {abs([$driver xCenter] - [$pin xCenter]) + abs([$driver yCenter] - [$pin yCenter])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
    }
  }
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] memory_clock_buffer_$index]
  set net [odb::dbNet_create $block memory_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  lassign [$leaf_buffer getLocation] x y
  $buffer setLocation [expr {($x + [$pin xCenter]) / 2}] $y
  $buffer setPlacementStatus PLACED
  puts [format "Clock of %s from %s beside %s, %.1f um from the memory's pins." [$memory getName] \
    [$buffer getName] [$leaf_buffer getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr index
}
global_connect

# Port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# The flow times scan_en as a port, so that setup and hold repair also cover the paths
# through the scan inputs, which the shift mode times at its own period.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source $::env(FLOW_SCRIPTS)/common/padding.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "%s corner after repair: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
